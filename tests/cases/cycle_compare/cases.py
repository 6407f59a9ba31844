#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import generate_cases as generator
from dmac_model import CHANNELS, FRAME_BEATS, OP_BASE, OP_THRESHOLD, READOUT_BEATS, TILES, word_of


# FRAMES

def edge_frame(script, beats=FRAME_BEATS):
    """A frame whose lanes change by exactly the threshold or by one more.

    Any other threshold, smaller or larger, flips lanes of the first or the second kind.
    """
    rng = script.rng
    model = script.model
    for index in range(beats):
        channel = index >> 5
        first = 8 * (index & 0x1F)
        threshold = model.thresholds[channel]
        values = []
        for lane in range(8):
            last = model.store[channel][first + lane]
            step = threshold + rng.randrange(2)
            choices = [value for value in (last + step, last - step) if -128 <= value <= 127]
            values.append(rng.choice(choices) if choices else last)
        script.beat(word_of(values), 0, int(index == beats - 1))


def held_beats(script, packet):
    """Beats for the bench alone: the model takes them after the reset that falls while they wait."""
    for data, user, last in packet:
        script.op(generator.BEAT, (last << 1) | user, data)
        script.cycles += 2


def model_beats(script, packet):
    for data, user, last in packet:
        script.model.beat(data, user, last)


def weights_again(script, base):
    for tile in range(TILES):
        script.weight_write(tile, base, script.random_weights(CHANNELS))


# CASES

def threshold_weight_clear(script):
    rng = script.rng
    base = 21
    script.setup(base=base)
    script.frame(FRAME_BEATS)
    script.readout(script.fitting_shift())

    # threshold write, then a weight write, whose clear follows its last payload beat
    script.threshold_write([rng.randrange(20, 100) for _ in range(CHANNELS)])
    columns = script.random_weights(3) + [[0] * 8]
    script.weight_write(2, base + 5, columns)
    edge_frame(script)
    script.readout(script.fitting_shift())

    # two-beat threshold write, weight write, clear packet and base write
    script.threshold_write([rng.randrange(5, 60) for _ in range(CHANNELS)], beats=2)
    script.weight_write(0, base + 30, script.random_weights(2))
    script.clear()
    script.base_write(base)
    edge_frame(script)
    script.frame(FRAME_BEATS // 2)
    script.readout(script.fitting_shift())
    script.end()


def readout_backpressure_clear(script):
    base = 40
    script.setup(base=base)
    script.frame(FRAME_BEATS)

    # ready in a quarter of the cycles, so the output FIFO stays full when the clear starts
    script.random_output(25)
    script.readout(script.fitting_shift())
    script.clear()
    script.idle(100)
    script.cycles += 3 * (READOUT_BEATS + 40)
    script.random_output(100)
    script.frame(FRAME_BEATS)
    script.readout(script.fitting_shift())

    # The hold starts just after the readout's last row read, about 1,025
    # cycles after its header, so the clear runs while the output FIFO is
    # full and held.
    script.idle()
    script.readout(script.fitting_shift())
    script.idle(1032, wait_output=False)
    script.hold_output(300, stall_expected=False)
    script.clear()
    script.idle(100)
    script.cycles += 300
    script.frame(FRAME_BEATS // 2)

    # ready held low from the readout header, then a clear behind its last rows
    script.idle()
    script.readout(script.fitting_shift())
    script.hold_output(600, stall_expected=False)
    script.clear()
    script.idle(100)
    script.cycles += 600
    script.frame(FRAME_BEATS // 4)
    script.readout(script.fitting_shift())
    script.end()


def core_reset_fifo_beat(script):
    rng = script.rng
    base = 33
    script.setup(base=base)
    script.frame(FRAME_BEATS)
    script.readout(script.fitting_shift())

    # Each packet follows a clear packet, so it waits in the input FIFO for
    # the clear sequence while the core reset falls.
    thresholds = [rng.randrange(0, 12) for _ in range(CHANNELS)]
    threshold_packet = [(OP_THRESHOLD | script.junk(~0xFF), 1, 0)]
    threshold_packet += [(word_of(thresholds[8 * number:8 * number + 8]), 0, int(number == 3)) for number in range(4)]
    base_packet = [(OP_BASE | (base << 8) | script.junk(~0xFFFF), 1, 1)]
    frame_packet = [(rng.getrandbits(64), 0, int(index == 39)) for index in range(40)]

    # threshold write of five beats
    script.idle()
    script.clear()
    held_beats(script, threshold_packet)
    script.reset(generator.CORE, delay=20, phase_ps=rng.randrange(50, 850), exact=True)
    script.wait_reset()
    script.model.core_reset()
    model_beats(script, threshold_packet)
    weights_again(script, 0)
    script.frame(FRAME_BEATS // 2)
    script.readout(script.fitting_shift())

    # weight base write of one beat
    script.idle()
    script.clear()
    held_beats(script, base_packet)
    script.reset(generator.CORE, delay=12, phase_ps=rng.randrange(50, 850), exact=True)
    script.wait_reset()
    script.model.core_reset()
    model_beats(script, base_packet)
    weights_again(script, base)
    script.threshold_write(thresholds)
    script.frame(FRAME_BEATS // 2)
    script.readout(script.fitting_shift())

    # Data frame that fills the input FIFO and stalls the source. Its
    # updates use weights that the reset left open, and the weight writes
    # after it clear them.
    script.idle()
    script.clear()
    held_beats(script, frame_packet[:4])
    script.reset(generator.CORE, delay=20, phase_ps=rng.randrange(50, 850), exact=True)
    held_beats(script, frame_packet[4:])
    script.wait_reset()
    script.model.core_reset()
    model_beats(script, frame_packet)
    weights_again(script, 0)
    script.threshold_write(thresholds)
    script.frame(FRAME_BEATS)
    script.readout(script.fitting_shift())
    script.end()


CASES = {
    "threshold_weight_clear": (threshold_weight_clear, 101),
    "readout_backpressure_clear": (readout_backpressure_clear, 102),
    "core_reset_fifo_beat": (core_reset_fifo_beat, 103),
}


def main():
    parser = argparse.ArgumentParser(description="Write the cycle comparison's own cases in the bench's format.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--core-period-ns", type=float, default=generator.CORE_PERIOD_NS)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    generator.CORE_PERIOD_NS = args.core_period_ns
    generator.CASES = args.out.resolve()
    for name in args.cases:
        build, seed = CASES[name]
        script = generator.Script(name, seed)
        build(script)
        cycles = script.write()

        # The bench's writer names its own generator in each file.
        for path in sorted((generator.CASES / name).iterdir()):
            lines = path.read_text().splitlines(keepends=True)
            lines[0] = f"// generated by tests/cases/cycle_compare/cases.py, case {name}\n"
            path.write_text("".join(lines))
        print(f"{name}: {len(script.words)} operations, {len(script.expected)} readouts, about {cycles} cycles")


if __name__ == "__main__":
    main()
