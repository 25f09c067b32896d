import math

ELEMENTS = 16
SAMPLES = 256
COLUMNS = 64
ROWS = 64
LAG_LIMIT = 64
COUNT_MAX = 0xFFFF

# register addresses
CTRL = 0x000
STATUS = 0x004
UNPAIRED = 0x008
DISCARDED = 0x00C
OVERRUN = 0x010
FRAME_COUNT = 0x014
PASS_CYCLES = 0x018
LANES = 0x01C
CONFIG = 0x020
GATE = 0x024
T0 = 0x028
PIX_X0 = 0x02C
PIX_DX = 0x030
PIX_Z0 = 0x034
PIX_DZ = 0x038
ELEM_X = 0x040
APOD = 0x080
LAG_INIT = 0x0C0
LAG = 0x100
TRACE_SEL = 0x140
TRACE_DATA = 0x144
MBIST_CTRL = 0x150
MBIST_STATUS = 0x154

CONFIG_REGISTERS = (
    [CONFIG, GATE, T0, PIX_X0, PIX_DX, PIX_Z0, PIX_DZ]
    + [ELEM_X + 4 * e for e in range(ELEMENTS)]
    + [APOD + 4 * e for e in range(ELEMENTS)]
    + [LAG_INIT + 4 * e for e in range(ELEMENTS)]
)

CONFIG_RESET = {address: 0 for address in CONFIG_REGISTERS}
CONFIG_RESET[GATE] = (250 << 16) | 5

# writable bits of each configuration register
CONFIG_MASK = {address: 0xFFFF for address in CONFIG_REGISTERS}
CONFIG_MASK[CONFIG] = 0x3
CONFIG_MASK[GATE] = 0x00FF00FF
for _e in range(ELEMENTS):
    CONFIG_MASK[APOD + 4 * _e] = 0xFF
    CONFIG_MASK[LAG_INIT + 4 * _e] = 0xFF

STICKY_UNPAIRED = 1 << 0
STICKY_DISCARDED = 1 << 1
STICKY_OVERRUN = 1 << 2
STICKY_INCOMPLETE = 1 << 3
STICKY_CADENCE = 1 << 4
STATUS_FRAME_ENABLED = 1 << 12

# cycles from a capture's beat 255 to the first cycle in which a marker finds it closed
FIRST_CLOSE = 12
SECOND_CLOSE = 24


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def pack_word(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


# sample banks

def first_capture(raw):
    values = [signed(sample, 12) for sample in raw]
    words = []
    for n in range(SAMPLES):
        upper = values[n + 1] if n + 1 < SAMPLES else values[n]
        words.append(pack_word(upper, values[n]))
    return words


def aligned_inverse(inverted, lag):
    whole = lag >> 4
    fraction = lag - 16 * whole

    def sample(m):
        if 0 <= m < SAMPLES:
            return signed(inverted[m], 12)
        return 0

    def value(n):
        return ((16 - fraction) * sample(n - whole) + fraction * sample(n - whole - 1) + 8) >> 4

    return value


def second_capture(words, inverted, lag, gate_start, gate_end, gate_enable):
    stored = [signed(word, 16) for word in words]
    aligned = aligned_inverse(inverted, lag)
    total = []
    for n in range(SAMPLES):
        y = stored[n] + aligned(n)
        assert -32768 <= y <= 32767
        total.append(y)
    new_words = []
    for n in range(SAMPLES):
        upper = total[n + 1] if n + 1 < SAMPLES else total[n]
        new_words.append(pack_word(upper, total[n]))

    early = 0
    late = 0
    for n in range(max(5, gate_start), min(250, gate_end) + 1):
        early += stored[n] * -aligned(n + 1)
        late += stored[n] * -aligned(n - 1)
    new_lag = lag
    if gate_enable:
        if late > early:
            new_lag = lag + 1
        elif late < early:
            new_lag = lag - 1
    new_lag = clamp(new_lag, -LAG_LIMIT, LAG_LIMIT)
    return new_words, early, late, new_lag


def load_lag(lag_init):
    return clamp(signed(lag_init, 8), -LAG_LIMIT, LAG_LIMIT)


# focusing

class Geometry:
    def __init__(self, config):
        x0 = signed(config[PIX_X0], 16)
        dx = config[PIX_DX] & 0xFFFF
        z0 = config[PIX_Z0] & 0xFFFF
        dz = config[PIX_DZ] & 0xFFFF
        self.t0 = config[T0] & 0xFFFF
        self.apod = [config[APOD + 4 * e] & 0xFF for e in range(ELEMENTS)]
        element_x = [signed(config[ELEM_X + 4 * e], 16) for e in range(ELEMENTS)]
        columns = [signed(x0 + c * dx, 16) for c in range(COLUMNS)]
        rows = [(z0 + z * dz) & 0xFFFF for z in range(ROWS)]
        # distance[c][z][e]
        self.distance = []
        for x in columns:
            column = []
            for z in rows:
                depth = min(z, 16383)
                column.append([
                    math.isqrt(clamp(x - ex, -16383, 16383) ** 2 + depth * depth)
                    for ex in element_x
                ])
            self.distance.append(column)


def interpolate(word, fraction):
    low = signed(word, 16)
    high = signed(word >> 16, 16)
    return ((16 - fraction) * low + fraction * high + 8) >> 4


def pass_sums(geometry, banks, transmit):
    sums = []
    for c in range(COLUMNS):
        column = []
        for z in range(ROWS):
            distance = geometry.distance[c][z]
            total = 0
            for e in range(ELEMENTS):
                q = distance[transmit] + distance[e] - geometry.t0
                if 0 <= q < 4096:
                    u = interpolate(banks[e][q >> 4], q & 15)
                    total += u * geometry.apod[e]
            column.append(total)
        sums.append(column)
    return sums


def image_beats(image):
    beats = []
    for c in range(COLUMNS):
        for i in range(ROWS // 2):
            low = image[c][2 * i] & 0xFFFFFFFF
            high = image[c][2 * i + 1] & 0xFFFFFFFF
            beats.append((high << 32) | low)
    return beats


# memory test

BANK_WORDS = 256
BANK_BITS = 32
ACCUMULATOR_WORDS = 512
ACCUMULATOR_BITS = 64
PARTITIONS = 4
MEMORIES = ELEMENTS + PARTITIONS
MBIST_DONE = 1 << 30
MBIST_BUSY = 1 << 31

# March C-: (address order, operations), each operation a read or write of the 0 or 1 word
MARCH_C_MINUS = [
    ("up", [("w", 0)]),
    ("up", [("r", 0), ("w", 1)]),
    ("up", [("r", 1), ("w", 0)]),
    ("down", [("r", 0), ("w", 1)]),
    ("down", [("r", 1), ("w", 0)]),
    ("up", [("r", 0)]),
]


def memory_shape(memory):
    """Words and bits of memory m: sample bank m, or the accumulator of partition m - 16."""
    return (BANK_WORDS, BANK_BITS) if memory < ELEMENTS else (ACCUMULATOR_WORDS, ACCUMULATOR_BITS)


def background_word(checkerboard, address, value, bits):
    """The 0 or 1 word at an address; the checkerboard's 0 word has bit i set where i + address is odd."""
    ones = (1 << bits) - 1
    zero = sum(1 << i for i in range(bits) if (i + address) % 2) if checkerboard else 0
    return zero ^ (ones if value else 0)


def march(words, bits, fault=None, start=None):
    """Runs March C- with the solid and then the checkerboard background over one memory whose
    fault, if any, is a bit stuck at a value (word, bit, value), forced after every operation.
    Returns whether any read differed from its expected word, and the words left behind."""
    memory = list(start) if start is not None else [0] * words

    def stick():
        if fault is not None:
            word, bit, value = fault
            memory[word] = memory[word] & ~(1 << bit) | (value << bit)

    failed = False
    stick()
    for checkerboard in (False, True):
        for order, operations in MARCH_C_MINUS:
            addresses = range(words) if order == "up" else range(words - 1, -1, -1)
            for address in addresses:
                for kind, value in operations:
                    expected = background_word(checkerboard, address, value, bits)
                    if kind == "w":
                        memory[address] = expected
                        stick()
                    elif memory[address] != expected:
                        failed = True
    return failed, memory


def mbist_status(faults):
    """MBIST_STATUS after a test, for stuck bits given as {memory: (word, bit, value)}."""
    status = MBIST_DONE
    for memory, fault in faults.items():
        words, bits = memory_shape(memory)
        failed, _ = march(words, bits, fault)
        if failed:
            status |= 1 << memory
    return status


def test_words(memory, fault=None):
    """The words that a test leaves in a memory."""
    words, bits = memory_shape(memory)
    return march(words, bits, fault)[1]


# marker rules and frames

IDLE = "idle"
FIRST = "first capture"
FIRST_DONE = "first capture finished"
SECOND = "second capture"
BUSY = "pass or readout"


class Block:
    def __init__(self):
        self.registers = dict(CONFIG_RESET)
        self.frame_enable = 0
        self.trace_select = 0
        self.core_config = None
        self.lags = [0] * ELEMENTS
        self.banks = [[0] * SAMPLES for _ in range(ELEMENTS)]
        self.banks_known = False
        self.counts = {UNPAIRED: 0, DISCARDED: 0, OVERRUN: 0}
        self.sticky = 0
        self.frame_count = 0
        self.state = IDLE
        self.pair_index = None
        self.held = None
        self.capture_data = None
        self.accumulator = None
        self.passes = []
        self.readout = None
        self.drop_at_close = False
        self.start_at_close = False
        self.geometry_cache = {}

    # apb side

    def write(self, address, data):
        if address == CTRL:
            enable = data & 1
            if enable and not self.frame_enable and self.state == FIRST:
                # the new frame starts when the first capture closes
                self.frame_enable = 1
                self.start_at_close = True
            elif enable and not self.frame_enable:
                assert self.state == IDLE
                self.frame_enable = 1
                self.start_frame(load_lags=True)
            elif not enable:
                # a pair waiting for its second marker, or held for the next frame, is dropped
                # uncounted, and so is one in its first capture once that capture closes
                assert self.state in (IDLE, FIRST, FIRST_DONE, SECOND, BUSY)
                if self.state == FIRST_DONE:
                    self.state = IDLE
                    self.pair_index = None
                if self.state == FIRST:
                    self.drop_at_close = True
                self.held = None
                self.frame_enable = 0
        elif address == TRACE_SEL:
            self.trace_select = data & 0xFFF
        elif address == STATUS:
            for bit, address_count in ((0, UNPAIRED), (1, DISCARDED), (2, OVERRUN)):
                if data >> bit & 1:
                    self.counts[address_count] = 0
            self.sticky &= ~(data & 0x1F)
        elif address in self.registers:
            self.registers[address] = data & CONFIG_MASK[address]

    def status(self):
        busy = 0
        if self.state in (FIRST, SECOND):
            busy |= 1 << 8
        if self.state == FIRST_DONE:
            busy |= 1 << 9
        return self.sticky | busy | (self.frame_enable << 12)

    def read(self, address):
        if address == CTRL:
            return self.frame_enable
        if address == TRACE_SEL:
            return self.trace_select
        if address == STATUS:
            return self.status()
        if address in self.counts:
            return self.counts[address]
        if address == FRAME_COUNT:
            return self.frame_count
        if address == PASS_CYCLES:
            assert not self.passes and self.frame_count == 0
            return 0
        if LAG <= address < LAG + 4 * ELEMENTS:
            return self.lags[(address - LAG) // 4] & 0xFF
        return self.registers[address]

    # core side

    def start_frame(self, load_lags):
        self.core_config = dict(self.registers)
        if load_lags:
            self.lags = [load_lag(self.core_config[LAG_INIT + 4 * e]) for e in range(ELEMENTS)]
        self.accumulator = None
        self.passes = []

    def count(self, address, bit):
        self.counts[address] = min(self.counts[address] + 1, COUNT_MAX)
        self.sticky |= bit

    def open_polarity(self):
        return self.core_config[CONFIG] & 1

    def marker(self, polarity, index, data=None):
        """Applies the marker rules; returns True when the marker opens a capture."""
        if not self.frame_enable:
            return False
        opening = polarity == self.open_polarity()
        if self.state == BUSY:
            self.count(OVERRUN, STICKY_OVERRUN)
            return False
        if self.state == IDLE:
            if opening:
                return self.open_pair(index, data)
            self.count(UNPAIRED, STICKY_UNPAIRED)
            return False
        if self.state == FIRST_DONE and not opening and index == self.pair_index:
            self.state = SECOND
            self.capture_data = data
            return True
        self.count(DISCARDED, STICKY_DISCARDED)
        if self.state == SECOND:
            self.banks_known = False
        self.state = IDLE
        self.pair_index = None
        if opening:
            return self.open_pair(index, data)
        return False

    def marker_after(self, polarity, index, offset, data=None):
        """A marker offset cycles after the open capture's beat 255; returns (closed, opens)."""
        closes = FIRST_CLOSE if self.state == FIRST else SECOND_CLOSE
        assert self.state in (FIRST, SECOND)
        closed = offset >= closes
        if closed:
            image = self.capture_done()
        else:
            image = None
        return image, closed, self.marker(polarity, index, data)

    def open_pair(self, index, data):
        self.state = FIRST
        self.pair_index = index
        self.capture_data = data
        self.banks_known = False
        return True

    def capture_done(self):
        """Closes the open capture; returns the image beats when a readout follows."""
        if self.state == FIRST:
            self.banks = [first_capture([beat[e] for beat in self.capture_data]) for e in range(ELEMENTS)]
            self.banks_known = True
            self.state = FIRST_DONE
            if self.drop_at_close:
                self.state = IDLE
                self.pair_index = None
                self.drop_at_close = False
                if self.start_at_close:
                    self.start_at_close = False
                    self.start_frame(load_lags=True)
            return None
        assert self.state == SECOND
        config = self.core_config
        gate_start = config[GATE] & 0xFF
        gate_end = config[GATE] >> 16 & 0xFF
        gate_enable = config[CONFIG] >> 1 & 1
        for e in range(ELEMENTS):
            inverted = [beat[e] for beat in self.capture_data]
            self.banks[e], _, _, self.lags[e] = second_capture(
                self.banks[e], inverted, self.lags[e], gate_start, gate_end, gate_enable)
        self.state = BUSY
        if self.pair_index in self.passes:
            return self.close_frame()
        return self.run_pass(self.pair_index)

    def close_frame(self):
        """Reads out the unfinished frame; the pair's pass waits for the next frame."""
        self.sticky |= STICKY_INCOMPLETE
        self.held = self.pair_index if self.frame_enable else None
        self.pair_index = None
        self.readout = image_beats(self.accumulator)
        return self.readout

    def geometry(self):
        key = tuple(sorted(self.core_config.items()))
        if key not in self.geometry_cache:
            self.geometry_cache[key] = Geometry(self.core_config)
        return self.geometry_cache[key]

    def run_pass(self, transmit):
        sums = pass_sums(self.geometry(), self.banks, transmit)
        if self.accumulator is None:
            self.accumulator = sums
        else:
            self.accumulator = [
                [signed(a + b, 32) for a, b in zip(old, new)]
                for old, new in zip(self.accumulator, sums)
            ]
        self.passes.append(transmit)
        self.state = BUSY
        self.pair_index = None
        if transmit != 15:
            return None
        if sorted(self.passes) != list(range(16)):
            self.sticky |= STICKY_INCOMPLETE
        self.readout = image_beats(self.accumulator)
        return self.readout

    def memory_test(self):
        """A memory test from the stopped block; every bank then holds the checkerboard's 0 word."""
        assert self.state == IDLE and not self.frame_enable
        self.banks = [test_words(e) for e in range(ELEMENTS)]
        self.banks_known = True

    def idle(self):
        """Ends the running pass and readout."""
        assert self.state == BUSY
        self.state = IDLE
        if self.readout is not None:
            self.readout = None
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            if self.frame_enable:
                self.start_frame(load_lags=False)
            if self.held is not None:
                # index 15 always ends a frame, so a held pair never reads out
                transmit, self.held = self.held, None
                self.run_pass(transmit)
        self.state = IDLE
