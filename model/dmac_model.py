LANES = 8
TILES = 4
CHANNELS = 32
POSITIONS = 256
COLUMNS = 256
FRAME_BEATS = 1024
READOUT_BEATS = TILES * POSITIONS
ACC_BITS = 24
ACC_MASK = (1 << ACC_BITS) - 1
LIST_ENTRIES = 64

OP_WEIGHT = 0x01
OP_THRESHOLD = 0x02
OP_BASE = 0x03
OP_READOUT = 0x04
OP_CLEAR = 0x05


class UnknownState(Exception):
    """A result was asked for that depends on state the specification leaves open."""


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def lanes_of(word):
    return [signed8(word >> (8 * lane)) for lane in range(8)]


def word_of(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


def requantize(acc, shift):
    if acc & (1 << (ACC_BITS - 1)):
        return 0
    if shift:
        acc += 1 << (shift - 1)  # round half up
    return min(acc >> shift, 127)


class DmacModel:
    """Thresholds, weight base, weights, delta store and accumulators of the array.

    Beats are fed in stream order with beat(). Every readout is returned as
    a list of 1,024 output words. State that a reset leaves open is held as
    None, and a result that depends on it raises UnknownState.
    """

    def __init__(self):
        self.weights = [[None] * COLUMNS for _ in range(TILES)]
        self.updates = 0
        self.readouts = []
        self.core_reset()

    # RESETS

    def core_reset(self):
        """State after rst_n and its clear sequence, with no beat left in the input FIFO."""
        self.thresholds = [0] * CHANNELS
        self.base = 0
        self.weights = [[None] * COLUMNS for _ in range(TILES)]
        self._clear()
        self._packet_end()

    def stream_reset(self):
        """State after isp_rst_n alone, with no beat left in the input FIFO.

        A packet that the reset cuts ends at the last beat fed, as if that beat had carried tlast, so a cut
        weight write keeps the columns it has written and still runs the clear.
        """
        self._finish()

    def forget(self):
        """A reset whose effect on the state depends on timing: everything but the weights is open."""
        self.thresholds = [None] * CHANNELS
        self.base = None
        self.store = None
        self.acc = None
        self.pending = {}
        self._packet_end()

    def forget_weights(self):
        self.weights = [[None] * COLUMNS for _ in range(TILES)]

    # STREAM

    def beat(self, data, user, last):
        data &= (1 << 64) - 1
        if self.kind is None:
            self._start(data, user & 1)
        elif self.kind == "data":
            self._data(data)
        else:
            self._payload(data)
        if last:
            self._finish()
        return self

    def _packet_end(self):
        self.kind = None
        self.index = 0
        self.header = 0
        self.payload = 0

    def _start(self, data, user):
        self.index = 0
        self.payload = 0
        if not user:
            self.kind = "data"
            self._data(data)
            return
        self.kind = "config"
        self.header = data
        self._flush()

    def _payload(self, data):
        opcode = self.header & 0xFF
        number = self.payload
        self.payload += 1
        if opcode == OP_WEIGHT:
            tile = (self.header >> 8) & 0x3
            start = (self.header >> 16) & 0xFF
            count = ((self.header >> 24) & 0xFF) + 1
            if number < count:
                self.weights[tile][(start + number) % COLUMNS] = lanes_of(data)[:LANES]
        elif opcode == OP_THRESHOLD:
            if number < CHANNELS // 8:
                for lane in range(8):
                    self.thresholds[8 * number + lane] = (data >> (8 * lane)) & 0xFF

    def _finish(self):
        if self.kind == "config":
            opcode = self.header & 0xFF
            if opcode == OP_WEIGHT:
                self._clear()
            elif opcode == OP_BASE:
                self.base = (self.header >> 8) & 0xFF
                self._clear()
            elif opcode == OP_READOUT:
                self.readouts.append(self._readout((self.header >> 8) & 0x1F))
            elif opcode == OP_CLEAR:
                self._clear()
        self._packet_end()

    # DATA PATH

    def _data(self, data):
        index = self.index
        self.index += 1
        if index >= FRAME_BEATS:
            return  # tail of an overlong frame
        channel = index >> 5
        first = 8 * (index & 0x1F)
        threshold = self.thresholds[channel]
        for lane, value in enumerate(lanes_of(data)):
            position = first + lane
            if self.store is None or threshold is None:
                self.store = None
                self.acc = None
                continue
            delta = value - self.store[channel][position]
            if abs(delta) <= threshold:
                continue
            self.store[channel][position] = value
            self.updates += 1
            if self.base is None or self.acc is None:
                self.acc = None
                continue
            column = (channel + self.base) % COLUMNS
            key = (position, column)
            self.pending[key] = self.pending.get(key, 0) + delta

    def survives(self, channel, position, value):
        """Whether an activation would survive now; None where the state is open."""
        if self.store is None or self.thresholds[channel] is None:
            return None
        return abs(value - self.store[channel][position]) > self.thresholds[channel]

    def _flush(self):
        if self.acc is None:
            self.pending = {}
            return
        for (position, column), delta in self.pending.items():
            for tile in range(TILES):
                weights = self.weights[tile][column]
                if weights is None:
                    self.acc = None
                    self.pending = {}
                    return
                row = self.acc[tile]
                for lane in range(LANES):
                    row[lane][position] = (row[lane][position] + delta * weights[lane]) & ACC_MASK
        self.pending = {}

    def _clear(self):
        self.store = [[0] * POSITIONS for _ in range(CHANNELS)]
        self.acc = [[[0] * POSITIONS for _ in range(LANES)] for _ in range(TILES)]
        self.pending = {}

    def _readout(self, shift):
        self._flush()
        if self.acc is None:
            return None
        words = []
        for position in range(POSITIONS):
            for tile in range(TILES):
                words.append(word_of([requantize(self.acc[tile][lane][position], shift) for lane in range(LANES)]))
        return words

    def accumulator(self, tile, lane, position):
        self._flush()
        if self.acc is None:
            raise UnknownState("accumulators are open after a reset")
        value = self.acc[tile][lane][position]
        return value - (1 << ACC_BITS) if value >> (ACC_BITS - 1) else value


# THROUGHPUT

def issue_rate(masks, beat_cycles, cycles=20000):
    """Updates per 1,000 core cycles for data beats whose surviving lanes repeat masks.

    One beat arrives every beat_cycles core cycles while there is room for
    it. The compactor pushes at most two survivors per cycle, in lane order
    and alternately to lists A and B. Each list sends its head once a cycle,
    and when both heads hit one bank the arbiter sends one and holds the
    other, taking turns. The list that takes the first survivor and the
    arbiter's turn are left open, so the lowest rate over them is returned.
    """
    return min(_issue_rate(masks, beat_cycles, cycles, first_list, turn) for first_list in (0, 1) for turn in (0, 1))


def _issue_rate(masks, beat_cycles, cycles, first_list, turn):
    lists = ([], [])
    queue = []
    working = []
    next_list = first_list
    priority = turn
    arrival = 0.0
    beat = 0
    issued = 0
    for cycle in range(cycles):
        if cycle >= arrival and len(queue) < 4:
            mask = masks[beat % len(masks)]
            queue.append([lane for lane in range(8) if mask >> lane & 1])
            beat += 1
            arrival += beat_cycles

        heads = [entries[0] if entries else None for entries in lists]
        send = [head is not None for head in heads]
        if all(send) and heads[0] == heads[1]:
            send[1 - priority] = False
            priority = 1 - priority
        for number in (0, 1):
            if send[number]:
                lists[number].pop(0)
                issued += 1

        if not working and queue:
            working = queue.pop(0)
        pair = working[:2]
        if pair and all(len(lists[(next_list + number) % 2]) < LIST_ENTRIES for number in range(len(pair))):
            for number, lane in enumerate(pair):
                lists[(next_list + number) % 2].append(lane & 3)
            next_list = (next_list + len(pair)) % 2
            working = working[2:]
    return issued * 1000 // cycles
