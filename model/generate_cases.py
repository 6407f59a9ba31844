#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmac_model import (CHANNELS, COLUMNS, FRAME_BEATS, OP_BASE, OP_CLEAR, OP_READOUT, OP_THRESHOLD, OP_WEIGHT,
                        POSITIONS, READOUT_BEATS, TILES, DmacModel, issue_rate, word_of)

# BENCH OPERATIONS
# Each stimulus word holds the operation in bits 103:96, its argument in 95:64 and the beat in 63:0.
BEAT = 0x00
IDLE = 0x01
RESET = 0x02
WAIT_RESET = 0x03
WAIT_RESET_START = 0x04
SEGMENT = 0x05
RESYNC = 0x06
HOLD_OUT = 0x07
RANDOM_OUT = 0x08
MARK = 0x09
END = 0x0A
TEST_MODE = 0x0B

CORE = 1
STREAM = 2
BOTH = 3

NO_WAIT = 0xFFFF
MIN_RESET_NS = 8
CORE_PERIOD_NS = 0.909

# A stream reset that cuts a packet falls 30 core cycles after the last beat sent, long after the parser has
# taken it, and the next beat waits 100 stream cycles, long after the reset pin has fallen.
CUT_DELAY = 30
CUT_GAP = 100

# A stream clock 0.2% slow walks its phase through a whole core period in about 300 cycles.
DRIFTING_ISP_PERIOD_PS = 1821

FIGURE_NONE = 0
FIGURE_WORKLOAD = 1
FIGURE_PEAK = 2
FIGURE_CONFLICT = 3

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Script:
    """A bench run: operations for the bench, fed in step to the model."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = DmacModel()
        self.words = []
        self.expected = []
        self.certain = True
        self.in_packet = False
        self.segment_readouts = 0
        self.segment_probes = 0
        self.after_reset = False
        self.cycles = 0
        self.window_updates = None
        self.window_start = None
        self.minimum_figure = 0
        self.figure = FIGURE_NONE
        self.power_up_ns = 20
        self.isp_period_ps = 1818
        self.reset_kind = 0

    # OPERATIONS

    def op(self, code, arg=0, data=0):
        self.words.append((code << 96) | ((arg & 0xFFFFFFFF) << 64) | (data & ((1 << 64) - 1)))

    def beat(self, data, user=0, last=0, gap=0):
        self.op(BEAT, (gap << 8) | (last << 1) | user, data)
        self.cycles += 2 + 2 * gap
        first = not self.in_packet
        self.in_packet = not last
        if self.certain:
            self.model.beat(data, user, last)
            while self.model.readouts:
                words = self.model.readouts.pop(0)
                if words is None:
                    raise RuntimeError(f"{self.name}: readout {len(self.expected)} depends on open state")
                self.expected.append(words)
                self.cycles += READOUT_BEATS + 40
        elif first and user and (data & 0xFF) == OP_READOUT:
            self.segment_readouts += 1
            if self.after_reset:
                self.segment_probes += 1
            self.cycles += READOUT_BEATS + 40

    def idle(self, cycles=400, wait_output=True):
        self.op(IDLE, ((len(self.expected) if wait_output else NO_WAIT) << 16) | cycles)
        self.cycles += cycles

    def mark(self, end):
        self.op(MARK, 1 if end else 0)
        if end:
            self.window_updates = self.model.updates - self.window_start
        else:
            self.window_start = self.model.updates

    def hold_output(self, cycles, stall_expected):
        self.op(HOLD_OUT, (int(stall_expected) << 16) | cycles)

    def random_output(self, percent):
        self.op(RANDOM_OUT, percent)

    def reset(self, which, delay=0, length_ns=MIN_RESET_NS, phase_ps=300, drained=False, exact=False, keep=False):
        """Schedule a reset delay core cycles from now.

        Drained means that the input FIFO is empty and no packet is open. Exact means that the beats it may
        cut have no effect on the state, so the model goes on as if there were no reset. Keep means that the
        source goes on with a packet that the reset cuts, in place of abandoning it.
        """
        assert length_ns >= MIN_RESET_NS and phase_ps < 900
        self.op(RESET, ((phase_ps // 10) << 24) | (length_ns << 16) | (delay << 8) | (int(keep) << 2) | which)
        self.cycles += delay + int(length_ns / CORE_PERIOD_NS) + 140
        if drained:
            assert self.certain and not self.in_packet
            if which & CORE:
                self.model.core_reset()
            else:
                self.model.stream_reset()
        elif not exact:
            assert not self.certain
        self.reset_kind = which

    def wait_reset(self):
        self.op(WAIT_RESET)
        self.after_reset = True
        if self.reset_kind & STREAM:
            self.in_packet = False

    def wait_reset_start(self):
        self.op(WAIT_RESET_START)

    def segment(self):
        """Start a stretch whose outcome depends on timing: outputs are framed but not compared."""
        self.op(SEGMENT, len(self.expected))
        self.certain = False
        self.segment_readouts = 0
        self.segment_probes = 0
        self.after_reset = False

    def resync(self, zero=True, least=None, most=None):
        """End of a segment: every output so far came in whole readouts, and comparison starts again."""
        least = self.segment_probes if least is None else least
        most = self.segment_readouts if most is None else most
        self.op(RESYNC, (int(zero) << 16) | (most << 8) | least)
        self.cycles += 600

    def forget(self, weights=False):
        """After a reset in a segment: the model no longer knows the state."""
        self.model.forget()
        if weights:
            self.model.forget_weights()

    def certain_again(self):
        self.certain = True
        self.in_packet = False

    def test_mode(self, on):
        self.op(TEST_MODE, int(on))

    def end(self):
        self.op(END)
        self.cycles += 1000

    # PACKETS

    def junk(self, mask):
        return self.rng.getrandbits(64) & mask

    def weight_write(self, tile, start, columns, count=None, payload_user=False, gap=0):
        count = len(columns) if count is None else count
        header = OP_WEIGHT | (tile << 8) | (start << 16) | ((count - 1) << 24) | self.junk(0xFFFFFFFF0000FC00)
        self.beat(header, 1, int(not columns), gap)
        for number, values in enumerate(columns):
            user = int(payload_user and self.rng.random() < 0.5)
            self.beat(word_of(values), user, int(number == len(columns) - 1))
        self.cycles += 140

    def threshold_write(self, thresholds, beats=4, payload_user=False, gap=0):
        self.beat(OP_THRESHOLD | self.junk(~0xFF), 1, 0, gap)
        for number in range(beats):
            values = thresholds[8 * number:8 * number + 8] if number < 4 else [self.rng.randrange(256) for _ in range(8)]
            user = int(payload_user and self.rng.random() < 0.5)
            self.beat(word_of(values), user, int(number == beats - 1))

    def base_write(self, base, gap=0):
        self.beat(OP_BASE | (base << 8) | self.junk(~0xFFFF), 1, 1, gap)
        self.cycles += 140

    def readout(self, shift, payload=0, gap=0):
        self.beat(OP_READOUT | (shift << 8) | self.junk(~0x1FFF), 1, int(payload == 0), gap)
        for number in range(payload):
            self.beat(self.rng.getrandbits(64), self.rng.randrange(2), int(number == payload - 1))

    def clear(self, gap=0):
        self.beat(OP_CLEAR | self.junk(~0xFF), 1, 1, gap)
        self.cycles += 140

    def other_opcode(self, opcode, payload):
        self.beat(opcode | self.junk(~0xFF), 1, int(payload == 0))
        for number in range(payload):
            self.beat(self.rng.getrandbits(64), 1, int(number == payload - 1))

    def stream_cut(self, packet, taken, rest_sent):
        """A stream reset after the parser has taken the first beats of a packet of (data, user, last) beats.

        A source that abandons the packet sends none of the rest, so the bench skips it. One that sends the
        rest has it read as a new packet.
        """
        assert self.certain and not self.in_packet and 0 < taken < len(packet)
        self.idle()
        for data, user, last in packet[:taken]:
            self.beat(data, user, last)
        self.reset(STREAM, delay=CUT_DELAY, exact=True, keep=rest_sent)
        self.model.stream_reset()
        self.in_packet = False
        for number, (data, user, last) in enumerate(packet[taken:]):
            gap = CUT_GAP if number == 0 else 0
            if rest_sent:
                self.beat(data, user, last, gap)
            else:
                self.op(BEAT, (gap << 8) | (last << 1) | user, data)
        self.wait_reset()

    def random_weights(self, count):
        return [[self.rng.randrange(-128, 128) for _ in range(8)] for _ in range(count)]

    def setup(self, base=0, thresholds=None, extra_columns=0):
        """Weights of the columns that base selects, thresholds and base; the base write runs the clear."""
        columns = CHANNELS + extra_columns
        for tile in range(TILES):
            self.weight_write(tile, base, self.random_weights(columns))
        if thresholds is None:
            thresholds = [self.rng.randrange(0, 12) for _ in range(CHANNELS)]
        self.threshold_write(thresholds)
        self.base_write(base)

    # DATA FRAMES

    def value(self, channel, position, survive):
        """An activation that survives or not against the model's present state."""
        model = self.model
        last = model.store[channel][position]
        threshold = model.thresholds[channel]
        if survive:
            choices = [value for value in range(-128, 128) if abs(value - last) > threshold]
        else:
            choices = list(range(max(-128, last - threshold), min(127, last + threshold) + 1))
        return self.rng.choice(choices) if choices else last

    def data_beat(self, index, lanes, user=0, last=0, gap=0):
        # A tail beat survives or not against the values that release 2.1 would compare it with.
        index %= FRAME_BEATS
        channel = index >> 5
        values = [self.value(channel, 8 * (index & 0x1F) + lane, lane in lanes) for lane in range(8)]
        self.beat(word_of(values), user, last, gap)

    def stored_beat(self, index, user=0, last=0, gap=0):
        """A data beat that sends the stored values again, so that no lane survives."""
        channel = index >> 5
        first = 8 * (index & 0x1F)
        self.beat(word_of(self.model.store[channel][first:first + 8]), user, last, gap)

    def frame(self, beats, lanes=None, gap=None, mid_user=False, repeat=0):
        """A data frame of the given length. lanes(index) gives the surviving lanes of each beat.

        The first repeat beats send the stored values again.
        """
        lanes = lanes or (lambda index: self.rng.sample(range(8), self.rng.randint(4, 8)))
        for index in range(beats):
            user = int(mid_user and index > 0 and self.rng.random() < 0.1)
            if index < repeat:
                self.stored_beat(index, user, int(index == beats - 1), gap(index) if gap else 0)
            else:
                self.data_beat(index, set(lanes(index)), user, int(index == beats - 1), gap(index) if gap else 0)

    def random_frame(self, beats, gap=None):
        for index in range(beats):
            self.beat(self.rng.getrandbits(64), 0, int(index == beats - 1), gap(index) if gap else 0)

    def fitting_shift(self):
        """A readout shift that leaves most outputs between 0 and 127."""
        largest = 0
        for tile in range(TILES):
            for lane in range(8):
                for position in range(0, 256, 7):
                    largest = max(largest, self.model.accumulator(tile, lane, position))
        return max(0, largest.bit_length() - 8)

    # OUTPUT

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        note = f"// generated by model/generate_cases.py, run {self.name}\n"
        with open(folder / "stimulus.hex", "w") as out:
            out.write(note)
            out.writelines(f"{word:026x}\n" for word in self.words)
        with open(folder / "expected.hex", "w") as out:
            out.write(note)
            for words in self.expected:
                out.writelines(f"{word:016x}\n" for word in words)
        limit_us = int(self.cycles * CORE_PERIOD_NS * 3 / 1000) + 20
        counts = [len(self.words), len(self.expected), self.window_updates or 0, self.minimum_figure, self.figure,
                  limit_us, self.power_up_ns, self.isp_period_ps]
        with open(folder / "counts.hex", "w") as out:
            out.write(note)
            out.writelines(f"{value:08x}\n" for value in counts)
        with open(folder / "core_period.hex", "w") as out:
            out.write(note)
            out.write(f"{round(CORE_PERIOD_NS * 1000):08x}\n")
        return self.cycles


# RUNS

def workload(script):
    script.setup(base=17)
    script.frame(256)
    script.mark(end=False)
    script.frame(FRAME_BEATS)
    script.frame(FRAME_BEATS)
    script.mark(end=True)
    script.frame(64)
    script.readout(script.fitting_shift())
    script.end()
    script.figure = FIGURE_WORKLOAD
    script.minimum_figure = 1500


def peak(script):
    script.setup(base=3, thresholds=[0] * CHANNELS)
    every = lambda index: range(8)
    script.frame(128, every)
    script.mark(end=False)
    script.frame(512, every)
    script.frame(512, every)
    script.mark(end=True)
    script.frame(32, every)
    script.readout(script.fitting_shift())
    script.end()
    script.figure = FIGURE_PEAK
    script.minimum_figure = 1950


def config(script):
    rng = script.rng
    script.random_output(70)
    script.setup(base=0, extra_columns=32)
    static = [rng.getrandbits(64) for _ in range(FRAME_BEATS)]

    def static_frame(beats=FRAME_BEATS):
        for index in range(beats):
            script.beat(static[index], int(index > 0 and rng.random() < 0.05), int(index == beats - 1))

    static_frame()
    script.readout(script.fitting_shift())

    # base change with the same frame
    script.base_write(32)
    static_frame()
    script.readout(script.fitting_shift(), payload=2)

    # weight rewrite, short and long payloads
    script.weight_write(1, 32, script.random_weights(32), payload_user=True)
    script.weight_write(2, 40, script.random_weights(3), count=8)
    script.weight_write(3, 50, script.random_weights(6), count=4)
    static_frame()
    script.readout(script.fitting_shift())

    # thresholds, two beats and six beats
    script.threshold_write([rng.randrange(0, 40) for _ in range(CHANNELS)], beats=2, payload_user=True)
    script.frame(FRAME_BEATS // 2, lambda index: rng.sample(range(8), rng.randint(0, 8)), mid_user=True)
    script.threshold_write([rng.randrange(0, 200) for _ in range(CHANNELS)], beats=6)
    script.frame(FRAME_BEATS // 2, lambda index: rng.sample(range(8), rng.randint(0, 8)))
    script.readout(0)
    script.readout(script.fitting_shift())

    # base wraps past column 255, weight write wraps too
    for tile in range(TILES):
        script.weight_write(tile, 240, script.random_weights(32))
    script.other_opcode(0x07, 2)
    script.other_opcode(0x00, 0)
    script.threshold_write([rng.randrange(0, 8) for _ in range(CHANNELS)])
    script.base_write(240)
    static_frame(FRAME_BEATS // 2)
    script.clear()
    static_frame()
    script.readout(script.fitting_shift())
    script.end()


def readout_stall(script):
    rng = script.rng
    script.setup(base=9)
    script.frame(512)
    script.hold_output(2000, stall_expected=True)
    script.readout(script.fitting_shift())
    script.frame(512)
    script.clear()
    script.frame(256)
    script.readout(script.fitting_shift())
    script.random_output(40)
    script.frame(128)
    script.readout(script.fitting_shift())
    script.readout(rng.randrange(0, 4))
    script.random_output(100)
    script.end()


# An accumulator is the weights times the last values sent, summed over the 32
# channels, so no stream takes it beyond 2^19 (every term -128 times -128).
# The fine weights reach every value from -516,487 to 520,447 in all lanes
# alike, and their least, -519,049, with every activation at 127. The coarse
# weights reach only multiples of 128, but 2^19 among them.
ROUNDING_FINE = [-128] * 30 + [-127, -120]
ROUNDING_COARSE = [-128] * 32
ROUNDING_LARGEST = 520447
ROUNDING_SMALLEST = -519049


def rounding(script, end=True):
    rng = script.rng
    coarse_targets = [1 << 19] * 64 + [(1 << 19) - 128] * 16
    coarse_targets += [(1 << 18) - 128, 1 << 18, (1 << 18) + 128, 0, -128, -128 * 127 * CHANNELS]
    phases = (
        (0, ROUNDING_FINE, rounding_targets(rng), range(0, 20)),
        (CHANNELS, ROUNDING_COARSE, coarse_targets, range(20, 32)),
    )
    for tile in range(TILES):
        columns = [[weight] * 8 for weights in (ROUNDING_FINE, ROUNDING_COARSE) for weight in weights]
        script.weight_write(tile, 0, columns)
    script.threshold_write([0] * CHANNELS)

    for base, weights, targets, shifts in phases:
        script.base_write(base)
        positions = rng.sample(range(POSITIONS), len(targets))
        activations = [[rng.randrange(-128, 128) for _ in range(POSITIONS)] for _ in range(CHANNELS)]
        sums = special_sums(weights)
        for position, target in zip(positions, targets):
            for channel, value in enumerate(rounding_activations(rng, weights, sums, target)):
                activations[channel][position] = value
        for index in range(FRAME_BEATS):
            first = 8 * (index & 0x1F)
            values = activations[index >> 5][first:first + 8]
            script.beat(word_of(values), 0, int(index == FRAME_BEATS - 1))
        for position, target in zip(positions, targets):
            for tile in range(TILES):
                for lane in range(8):
                    if script.model.accumulator(tile, lane, position) != target:
                        raise RuntimeError(f"rounding: position {position} of tile {tile} lane {lane} misses {target}")
        for shift in shifts:
            script.readout(shift)
    if end:
        script.end()


def rounding_targets(rng):
    """Accumulators just below, at and just above the rounding points and the saturation edge of each shift."""
    targets = {0, 1, 2, 126, 127, 128, -1, -2, -128, -129, -(1 << 18), ROUNDING_SMALLEST, ROUNDING_LARGEST}
    for shift in range(1, 20):
        step = 1 << shift
        half = step >> 1
        largest = (ROUNDING_LARGEST - half - 1) // step
        if largest >= 127:
            steps = {0, rng.randint(2, 124), 126, 127}
        else:
            steps = {k for k in (0, 1, rng.randint(0, largest), largest) if k <= largest}
        for k in steps:
            targets.update({k * step + half - 1, k * step + half, k * step + half + 1})
    assert len(targets) <= POSITIONS
    return sorted(targets)


def special_sums(weights):
    """What the channels whose weight is not -128 can add, by residue modulo 128."""
    channels = [channel for channel, weight in enumerate(weights) if weight != -128]
    sums = {}
    for values in itertools.product(range(-128, 128), repeat=len(channels)):
        total = sum(weights[channel] * value for channel, value in zip(channels, values))
        sums.setdefault(total % 128, []).append((total, dict(zip(channels, values))))
    return sums


def rounding_activations(rng, weights, sums, target):
    """The 32 activations of a position, by channel, whose sum weighted by weights is target."""
    others = weights.count(-128)
    choices = []
    for total, special in sums.get(target % 128, []):
        rest = (total - target) // 128
        if -128 * others <= rest <= 127 * others:
            choices.append((rest, special))
    if not choices:
        raise RuntimeError(f"rounding: no activations give {target}")
    rest, special = rng.choice(choices)
    values = iter(spread(rng, rest, others))
    return [special[channel] if channel in special else next(values) for channel in range(CHANNELS)]


def spread(rng, total, count):
    """A list of count activations that add up to total."""
    values = [total // count + int(index < total % count) for index in range(count)]
    for _ in range(4 * count):
        up, down = rng.randrange(count), rng.randrange(count)
        move = rng.randint(0, min(127 - values[up], values[down] + 128))
        values[up] += move
        values[down] -= move
    rng.shuffle(values)
    return values


def short_frames(script):
    rng = script.rng
    thresholds = [rng.randrange(0, 3) for _ in range(CHANNELS)]
    script.setup(base=5, thresholds=thresholds, extra_columns=1)
    subsets = [[0], [0, 4], [1, 3], [3], [0, 1, 2, 3], [2, 6], [0, 2, 4, 6], list(range(8)), [1, 5], [7]]

    # one-beat frames back to back
    for number in range(96):
        script.frame(1, lambda index: rng.choice(subsets))
    for length in (2, 3, 8, 9, 33, 2, 1, 34, 65):
        script.frame(length, lambda index: rng.choice(subsets))
    script.readout(script.fitting_shift())

    # bank conflicts and repeated positions with gaps
    for number in range(48):
        script.frame(rng.choice([1, 1, 2, 33]), lambda index: rng.choice(subsets[:4]),
                     gap=lambda index: rng.choice([0, 0, 0, 1, 3]))
    # Beats 1,024 to 1,029 of this frame are a dropped tail.
    script.frame(FRAME_BEATS + 6, lambda index: rng.choice(subsets))
    script.frame(1, lambda index: [0])
    script.readout(script.fitting_shift())

    # one position from one list every three, two and four cycles
    for lanes in (range(6), range(4), range(2), range(8)):
        for number in range(24):
            script.frame(1, lambda index: lanes)
    script.readout(script.fitting_shift())

    # survivors in the last beat just ahead of a barrier, with the lists empty
    every = range(8)
    script.idle()
    script.frame(1, lambda index: every)
    script.readout(script.fitting_shift())
    script.idle()
    script.frame(33, lambda index: every if index == 32 else [])
    script.readout(script.fitting_shift())
    script.idle()
    script.frame(1, lambda index: every)
    script.base_write(6)
    script.frame(1, lambda index: every)
    script.readout(script.fitting_shift())
    barrier_cases(script, gaps=(0, 1, 2), bases=(5, 6))

    # Eleven survivors every three beats shift the alternation between the
    # lists, so their heads meet on one bank and the arbiter takes turns.
    pattern = [0b10001110, 0b01111000, 0b10101000]
    lanes = lambda index: [lane for lane in range(8) if pattern[index % len(pattern)] >> lane & 1]
    script.frame(64, lanes)
    script.mark(end=False)
    script.frame(FRAME_BEATS, lanes)
    script.mark(end=True)
    script.frame(32, lanes)
    script.readout(script.fitting_shift())
    script.end()
    script.figure = FIGURE_CONFLICT
    # The rate model has no list read latency, so 5% is left for it.
    script.minimum_figure = issue_rate(pattern, script.isp_period_ps / (CORE_PERIOD_NS * 1000)) * 95 // 100


def barrier_cases(script, gaps, bases):
    """A configuration header right behind the last beat of a frame, whose survivors are still in the encoder."""
    rng = script.rng
    every = range(8)

    def last_survives(length):
        return lambda index: every if index == length - 1 else rng.sample(range(8), rng.randint(0, 8))

    for gap in gaps:
        for kind in ("base", "clear", "weight", "threshold", "readout"):
            length = rng.randint(1, 3)
            script.frame(length, last_survives(length))
            if kind == "base":
                script.base_write(bases[1] if script.model.base == bases[0] else bases[0], gap)
            elif kind == "clear":
                script.clear(gap)
            elif kind == "weight":
                script.weight_write(rng.randrange(TILES), script.model.base, script.random_weights(1), gap=gap)
            elif kind == "threshold":
                script.threshold_write([rng.randrange(0, 3) for _ in range(CHANNELS)], gap=gap)
            else:
                script.readout(script.fitting_shift(), gap=gap)
            script.frame(1, lambda index: every)
            if kind in ("base", "clear", "weight"):
                script.readout(script.fitting_shift())


def init_again(script, base=None, weights=True):
    """Thresholds, weights, base and clear after a reset, in a known order."""
    base = script.rng.randrange(0, 200) if base is None else base
    thresholds = [script.rng.randrange(0, 12) for _ in range(CHANNELS)]
    script.threshold_write(thresholds)
    if weights:
        for tile in range(TILES):
            script.weight_write(tile, base, script.random_weights(CHANNELS))
    script.base_write(base)
    script.clear()


def dangerous(script):
    """Payload words that decode as harmful headers if read as one."""
    return [
        OP_READOUT | (3 << 8),
        OP_WEIGHT | (2 << 8) | (0 << 16) | (255 << 24),
        OP_THRESHOLD,
        OP_CLEAR,
        OP_BASE | (77 << 8),
    ]


def reset_core(script):
    rng = script.rng
    script.setup(base=11)
    script.frame(256)
    script.readout(script.fitting_shift())

    # mid-traffic core reset at minimum length
    script.segment()
    script.reset(CORE, delay=220)
    script.frame(FRAME_BEATS // 2)
    script.readout(4)
    script.wait_reset()
    script.forget(weights=True)
    script.certain_again()
    init_again(script)
    script.resync(zero=False, least=0)
    script.frame(512)
    script.readout(script.fitting_shift())

    # core reset while a readout is held by m_axis_tready: the readout is cut
    script.segment()
    script.readout(script.fitting_shift())
    script.idle(400, wait_output=False)
    script.hold_output(300, stall_expected=False)
    script.reset(CORE, delay=100, phase_ps=rng.randrange(50, 850))
    script.wait_reset()
    script.forget(weights=True)
    script.certain_again()
    init_again(script)
    script.resync(zero=False, least=0, most=0)
    script.frame(256)
    script.readout(script.fitting_shift())

    # first access after a drained core reset: thresholds and base are back to 0
    script.idle()
    script.reset(CORE, drained=True)
    script.wait_reset()
    for tile in range(TILES):
        script.weight_write(tile, 0, script.random_weights(CHANNELS))
    script.frame(128, lambda index: rng.sample(range(8), 2))
    script.readout(script.fitting_shift())

    # core reset after each beat of each opcode
    words = dangerous(script)
    packets = [
        ("weight", [(OP_WEIGHT | (1 << 8) | (20 << 16) | (2 << 24), 1)] + [(word, 1) for word in words[:3]]),
        ("threshold", [(OP_THRESHOLD, 1)] + [(word, 1) for word in (words[0], words[0], words[1], words[3])]),
        ("base", [(OP_BASE | (40 << 8), 1)]),
        ("readout", [(OP_READOUT | (2 << 8), 1)]),
        ("clear", [(OP_CLEAR, 1)]),
        ("data", [(words[0], 0), (words[0], 1), (words[1], 1), (words[2], 1)]),
    ]
    for name, beats in packets:
        for cut in range(len(beats)):
            script.segment()
            for number, (data, user) in enumerate(beats[:cut + 1]):
                script.beat(data, user, int(number == len(beats) - 1))
            script.reset(CORE, delay=rng.randrange(6, 12), phase_ps=rng.randrange(50, 850))
            script.wait_reset_start()
            for number, (data, user) in enumerate(beats[cut + 1:], cut + 1):
                script.beat(data, user, int(number == len(beats) - 1))
            script.wait_reset()
            script.readout(0)
            script.resync(zero=name != "data", least=1)
            script.forget()
    script.forget(weights=True)
    script.certain_again()
    init_again(script)
    script.frame(512)
    script.readout(script.fitting_shift())
    script.end()


def reset_stream(script):
    rng = script.rng
    script.setup(base=64)
    script.frame(FRAME_BEATS)

    # stream reset between frames: thresholds, base, store and accumulators stay
    script.idle()
    script.reset(STREAM, drained=True)
    script.wait_reset()
    script.frame(FRAME_BEATS)
    script.readout(script.fitting_shift())

    # stream reset in mid-frame while only beats without survivors are in the input FIFO
    for index in range(200):
        script.data_beat(index, range(8) if index < 100 else [], last=int(index == 199))
        if index == 99:
            script.reset(STREAM, delay=120, phase_ps=rng.randrange(50, 850), exact=True)
    script.wait_reset()
    script.frame(FRAME_BEATS // 2)
    script.readout(script.fitting_shift())

    # stream reset while a readout drains
    script.idle(300, wait_output=False)
    script.reset(STREAM, drained=True, length_ns=12)
    script.wait_reset()
    script.frame(256)
    script.readout(script.fitting_shift())

    # stream reset in mid-traffic, with a threshold packet cut
    script.segment()
    script.reset(STREAM, delay=400, phase_ps=rng.randrange(50, 850))
    script.frame(256)
    script.threshold_write([0] * CHANNELS)
    script.frame(512)
    script.wait_reset()
    script.forget()
    script.certain_again()
    init_again(script, base=64, weights=False)
    script.resync(zero=False, least=0)
    script.frame(512)
    script.readout(script.fitting_shift())
    script.end()


def reset_cross(script):
    rng = script.rng
    script.isp_period_ps = DRIFTING_ISP_PERIOD_PS
    script.setup(base=0)
    barrier_cases(script, gaps=(0, 1), bases=(0, 1))
    for which in (CORE, STREAM, BOTH):
        for delay in range(12):
            script.segment()
            script.readout(1)
            script.reset(which, delay=delay, phase_ps=rng.randrange(50, 850))
            script.wait_reset()
            script.readout(1)
            script.resync(zero=True, least=1)
            script.forget()

    # test mode, where the reset pins bypass the synchronizers
    for which in (CORE, STREAM, BOTH):
        for delay in (5, 60, 250):
            script.segment()
            script.test_mode(True)
            script.readout(1)
            script.reset(which, delay=delay, phase_ps=rng.randrange(50, 850))
            script.wait_reset()
            script.idle(40, wait_output=False)
            script.test_mode(False)
            script.readout(1)
            script.resync(zero=True, least=1)
            script.forget()
    script.forget(weights=True)
    script.certain_again()
    init_again(script)
    script.frame(512)
    script.readout(script.fitting_shift())
    script.end()


def reset_start(script):
    rng = script.rng
    script.isp_period_ps = DRIFTING_ISP_PERIOD_PS
    script.power_up_ns = MIN_RESET_NS
    script.setup(base=rng.randrange(256))
    script.frame(512)
    script.readout(script.fitting_shift())
    script.segment()
    script.reset(BOTH, delay=500, phase_ps=rng.randrange(50, 850))
    script.frame(512)
    script.wait_reset()
    script.forget(weights=True)
    script.certain_again()
    init_again(script)
    script.resync(zero=False, least=0)
    script.frame(512)
    script.readout(script.fitting_shift())
    script.end()


def reset_packet_cut(script):
    rng = script.rng
    script.setup(base=0, extra_columns=8)
    static = [rng.getrandbits(64) for _ in range(FRAME_BEATS)]

    def static_frame():
        for index in range(FRAME_BEATS):
            script.beat(static[index], 0, int(index == FRAME_BEATS - 1))

    def weight_packet(tile, start, count, payload):
        header = OP_WEIGHT | (tile << 8) | (start << 16) | ((count - 1) << 24) | script.junk(0xFFFFFFFF0000FC00)
        words = [word_of(values) for values in script.random_weights(payload)]
        return [(header, 1, 0)] + [(word, 0, int(number == payload - 1)) for number, word in enumerate(words)]

    static_frame()
    script.readout(script.fitting_shift())

    # The source abandons the cut weight write and sends no weight again. The
    # readout right after the cut shows the clear, and the static frame is
    # then sent in full against the partly written columns.
    cuts = (
        (2, 4, 16, 16, 8),   # columns 4 to 10 new, 11 to 19 old
        (0, 20, 8, 8, 1),    # header alone
        (3, 24, 8, 8, 8),    # every payload beat but the last
        (1, 12, 4, 6, 6),    # count reached, cut in the surplus beats
    )
    for tile, start, count, payload, taken in cuts:
        script.stream_cut(weight_packet(tile, start, count, payload), taken, rest_sent=False)
        script.readout(0)
        static_frame()
        script.readout(script.fitting_shift())
    script.frame(FRAME_BEATS // 2)
    script.readout(script.fitting_shift())

    # The source sends the rest of the cut packet, and its first beat opens a
    # new packet: a data frame, a weight base write or a readout.
    rests = (
        (1, 8, 5, None),                    # rest read as a data frame
        (2, 16, 3, OP_BASE | (5 << 8)),     # weight base of 5
        (0, 30, 2, OP_READOUT | (2 << 8)),  # readout with shift 2
    )
    for tile, start, taken, header in rests:
        packet = weight_packet(tile, start, 10, 10)
        if header is not None:
            data, user, last = packet[taken]
            packet[taken] = ((data & ~0xFFFF) | header, 1, last)
        script.stream_cut(packet, taken, rest_sent=True)
        script.readout(script.fitting_shift())
        static_frame()
        script.readout(script.fitting_shift())
    script.end()


def overlong(script):
    rng = script.rng
    every = range(8)
    some = lambda index: rng.sample(range(8), rng.randint(2, 6))
    ends = lambda index: every if index >= FRAME_BEATS - 8 else some(index)
    script.setup(base=7)

    # 1,024 beats, tlast on beat 1,023, and a frame straight after
    script.frame(FRAME_BEATS, ends)
    script.frame(40, some)
    script.readout(script.fitting_shift())

    # 1,025 beats, tlast on beat 1,024, and a readout straight after
    script.frame(FRAME_BEATS + 1, ends)
    script.readout(script.fitting_shift())

    # Each frame that repeats the stored values shows a tail that changed
    # them. It follows the readout, because release 2.1's wrapped beats and
    # the repeat give deltas that cancel.
    script.frame(40, some, repeat=1)

    # tail beats with tuser and a header's opcode, the first after a pause
    readout_header = OP_READOUT | (2 << 8) | script.junk(~0x1FFF)
    overlong_frame(script, FRAME_BEATS + 2, ends, {FRAME_BEATS: readout_header}, pause=40)
    script.readout(script.fitting_shift())
    script.frame(40, some, repeat=2)

    # tlast on beat 1,056, which release 2.1 takes as channel 1
    overlong_frame(script, FRAME_BEATS + 33, ends, {FRAME_BEATS + 16: OP_CLEAR | script.junk(~0xFF)})
    script.readout(script.fitting_shift())
    script.frame(64, some, repeat=33)

    # threshold write straight after a tail
    script.frame(FRAME_BEATS + 76, ends)
    script.threshold_write([rng.randrange(40, 90) for _ in range(CHANNELS)])
    script.frame(FRAME_BEATS // 2, some)
    script.readout(script.fitting_shift())

    # past beat 2,047
    base_header = OP_BASE | (90 << 8) | script.junk(~0xFFFF)
    overlong_frame(script, 2 * FRAME_BEATS + 52, ends, {2 * FRAME_BEATS: base_header})
    script.readout(script.fitting_shift())
    script.frame(FRAME_BEATS, repeat=FRAME_BEATS)

    # Stream reset inside a tail. It falls once the input FIFO holds tail
    # beats alone, and the source abandons the rest of the frame.
    beats = FRAME_BEATS + 96
    for index in range(FRAME_BEATS + 33):
        script.data_beat(index, ends(index))
    script.reset(STREAM, delay=CUT_DELAY, phase_ps=rng.randrange(50, 850), exact=True)
    for index in range(FRAME_BEATS + 33, beats):
        script.op(BEAT, int(index == beats - 1) << 1, rng.getrandbits(64))
    script.model.stream_reset()
    script.wait_reset()
    script.readout(script.fitting_shift())
    script.frame(64, some, repeat=33)
    script.readout(script.fitting_shift())

    # Core reset inside a tail. The clear wipes every beat of the frame that
    # was taken, and the parser drops the rest of it, so the state is exact.
    beats = FRAME_BEATS + 128
    for index in range(beats):
        script.data_beat(index, ends(index), last=int(index == beats - 1))
        if index == FRAME_BEATS + 32:
            script.reset(CORE, delay=4, phase_ps=rng.randrange(50, 850), exact=True)
    script.wait_reset()
    script.model.core_reset()
    init_again(script)
    script.frame(FRAME_BEATS // 4)
    script.readout(script.fitting_shift())

    # normal frames
    script.frame(FRAME_BEATS)
    script.frame(300)
    script.readout(script.fitting_shift())
    script.end()


def rounding_overlong(script):
    """The runs rounding and overlong as one case, each part from its own seed, for a bench of twelve runs.

    The overlong part needs no reset first, because its setup writes weights, thresholds and base, and the base
    write runs the clear.
    """
    rounding(script, end=False)
    script.rng = random.Random(RUNS["overlong"][1])
    overlong(script)


def overlong_frame(script, beats, lanes, headers, pause=0):
    """A data frame of more than 1,024 beats. The beats that headers names carry tuser and that header word."""
    for index in range(beats):
        last = int(index == beats - 1)
        gap = pause if index == FRAME_BEATS else 0
        if index in headers:
            script.beat(headers[index], 1, last, gap)
        else:
            script.data_beat(index, lanes(index), 0, last, gap)


RUNS = {
    "workload": (workload, 1),
    "peak": (peak, 2),
    "config": (config, 3),
    "readout_stall": (readout_stall, 4),
    "short_frames": (short_frames, 5),
    "reset_core": (reset_core, 6),
    "reset_stream": (reset_stream, 7),
    "reset_cross": (reset_cross, 8),
    "reset_random": (reset_start, 9),
    "reset_ones": (reset_start, 10),
    "reset_packet_cut": (reset_packet_cut, 11),
    "rounding": (rounding, 12),
    "overlong": (overlong, 13),
    "rounding_overlong": (rounding_overlong, 12),
}


def main():
    global CASES, CORE_PERIOD_NS
    parser = argparse.ArgumentParser(description="Write the bench's stimulus and expected readouts to tests/cases.")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--core-period-ns", type=float, default=CORE_PERIOD_NS,
                        help="core clock period of the runs, which sets each time-out and the least figure of short_frames")
    parser.add_argument("--out", type=Path, default=CASES, help="cases folder, one for each core period")
    args = parser.parse_args()
    CORE_PERIOD_NS = args.core_period_ns
    CASES = args.out.resolve()
    for name in args.runs:
        build, seed = RUNS[name]
        script = Script(name, seed)
        build(script)
        cycles = script.write()
        print(f"{name}: {len(script.words)} operations, {len(script.expected)} readouts, about {cycles} cycles")


if __name__ == "__main__":
    main()
