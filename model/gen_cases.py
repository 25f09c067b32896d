#!/usr/bin/env python3
import os
import random
import sys

import tfm_model as tfm
import traces
from tfm_model import (
    APOD, CONFIG, CTRL, DISCARDED, ELEM_X, ELEMENTS, FRAME_COUNT, GATE, LAG, LAG_INIT,
    FIRST_CLOSE, OVERRUN, PASS_CYCLES, PIX_DX, PIX_DZ, PIX_X0, PIX_Z0, SAMPLES, SECOND_CLOSE, STATUS,
    T0, TRACE_DATA, TRACE_SEL, UNPAIRED,
)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HEADER = "// written by model/gen_cases.py\n"

# script operations, one 64-bit word each: op[63:56] aux[55:44] addr[43:32] data[31:0]
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WRITE_ERROR = 0x03
OP_READ_ERROR = 0x04
OP_FIRE = 0x05
OP_WAIT_BEATS = 0x06
OP_WAIT_CAPTURE = 0x07
OP_WAIT_IDLE = 0x08
OP_WAIT_CYCLES = 0x09
OP_IMAGE = 0x0A
OP_WAIT_IMAGE = 0x0B
OP_TRACE = 0x0C
OP_RESIDUAL_SAVE = 0x0D
OP_RESIDUAL_FALLS = 0x0E
OP_LAG_NEAR = 0x0F
OP_SETTLE = 0x10
OP_SECTION = 0x11
OP_EARLY_BEAT = 0x13
OP_GAP = 0x14
OP_READY = 0x15
OP_WRITE_STROBE = 0x16
OP_BURST_START = 0x17
OP_BURST_STOP = 0x18
OP_WAIT_HELD = 0x19

NO_BLOCK = 0xFFFFFFFF

# fire phases: with a beat, one or two cycles after one, at once, a given number of cycles
# after the open capture's beat 255, and that many cycles plus the measured pass
PHASE_AFTER_BEAT = 4
PHASE_AFTER_PASS = 5

# bursts of markers of the other polarity, one in every cycle, each checked by the testbench
BURST_PASS = 1
BURST_ENABLE = 2
BURST_CLEAR = 3
BURST_READOUT = 4

# long enough to cover a pass with two lanes
PROBE_CYCLES = 9216

# compare masks of OP_READ, by code in aux
MASKS = [0xFFFFFFFF, 0xFF, 0xFFFF, 0x00FF00FF, 0x3, 0x1, 0x101F, 0x7, 0x1F1F, 0xFFF]
MASK_BUSY = 8

READY_ALWAYS = 0
READY_RANDOM = 1
READY_COLUMNS = 2
READY_AFTER_VALID = 3
READY_HOLD_LAST = 4

# residual weights of the 5 MHz component, 8 samples a cycle, scaled by 256
COSINE = [256, 181, 0, -181, -256, -181, 0, 181]
SINE = [0, 181, 256, 181, 0, -181, -256, -181]


def mask_code(address):
    if address == TRACE_SEL:
        return 9
    if address == CTRL:
        return 5
    if address == STATUS:
        return 6
    if address == tfm.LANES:
        return 7
    if address == CONFIG:
        return 4
    if address == GATE:
        return 3
    if APOD <= address < LAG_INIT + 4 * ELEMENTS or LAG <= address < LAG + 4 * ELEMENTS:
        return 1
    return 2


def residual(words):
    cosine = 0
    sine = 0
    for n, word in words:
        y = tfm.signed(word, 16)
        cosine += y * COSINE[n % 8]
        sine += y * SINE[n % 8]
    return cosine * cosine + sine * sine


class Scenario:
    def __init__(self, name):
        self.name = name
        self.ops = []
        self.blocks = []
        self.words = []
        self.images = []
        self.block = tfm.Block()
        self.pending_image = False
        self.residual = 0
        self.slots = {}
        self.notes = []

    # encoding

    def op(self, code, aux=0, address=0, data=0):
        self.ops.append((code << 56) | ((aux & 0xFFF) << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF))

    def add_block(self, beats):
        for number, known in enumerate(self.blocks):
            if known is beats:
                return number
        self.blocks.append(beats)
        return len(self.blocks) - 1

    # register access

    def write(self, address, data, settle=True):
        enabling = address == CTRL and data & 1 and not self.block.frame_enable
        self.op(OP_WRITE, 0, address, data)
        self.block.write(address & 0xFFC, data)
        if enabling and settle:
            # crossing plus the configuration copy
            self.op(OP_WAIT_CYCLES, data=200)

    def write_strobe(self, address, data, strobe):
        self.op(OP_WRITE_STROBE, strobe, address, data)
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        old = self.block.read(address) if address in self.block.registers else 0
        self.block.write(address, (old & ~byte_mask) | (data & byte_mask))

    def expect(self, address, value=None, code=None):
        if value is None:
            value = self.block.read(address & 0xFFC)
        if code is None:
            code = mask_code(address & 0xFFC)
        self.op(OP_READ, code, address, value & MASKS[code])

    def expect_all_config(self):
        for address in tfm.CONFIG_REGISTERS:
            self.expect(address)
        self.expect(CTRL)

    def expect_counts(self):
        self.op(OP_SETTLE)
        for address in (UNPAIRED, DISCARDED, OVERRUN, FRAME_COUNT, STATUS):
            self.expect(address)

    def expect_lags(self):
        self.op(OP_SETTLE)
        for e in range(ELEMENTS):
            self.expect(LAG + 4 * e)

    def configure(self, settings):
        for address, value in settings.items():
            self.write(address, value)

    # markers and captures

    def fire(self, polarity, index, beats=None, phase=0):
        opens = self.block.marker(polarity, index, beats)
        number = NO_BLOCK
        if opens:
            number = self.add_block(beats)
        self.op(OP_FIRE, (phase << 8) | (polarity << 4) | index, 0, number)
        return opens

    def fire_after(self, polarity, index, offset, beats=None):
        """A marker offset cycles after the open capture's beat 255."""
        image, closed, opens = self.block.marker_after(polarity, index, offset, beats)
        number = self.add_block(beats) if opens else NO_BLOCK
        self.op(OP_FIRE, (PHASE_AFTER_BEAT << 8) | (polarity << 4) | index, offset, number)
        if image is not None:
            self.arm(image)
        return closed, opens

    def fire_after_pass(self, polarity, index, beats):
        """A marker in the first cycle after the last pass in which the block takes one."""
        if self.block.state == tfm.BUSY:
            self.block.idle()
        assert self.block.marker(polarity, index, beats)
        self.op(OP_FIRE, (PHASE_AFTER_PASS << 8) | (polarity << 4) | index, SECOND_CLOSE,
                self.add_block(beats))

    def burst_start(self, mode, offset=None, length=0, polarity=None):
        assert self.block.state in (tfm.IDLE, tfm.SECOND, tfm.BUSY)
        assert self.block.counts[UNPAIRED] == 0 and self.block.counts[OVERRUN] == 0
        if polarity is None:
            polarity = 1 - self.block.open_polarity()
        after = offset is not None
        self.op(OP_BURST_START, mode | (polarity << 4) | (after << 5), offset or 0, length)

    def burst_stop(self, mode, low=0, high=0):
        # the testbench clears both counts after its checks
        self.op(OP_BURST_STOP, mode, 0, (high << 16) | low)
        self.block.write(STATUS, 0x05)

    def arm(self, image):
        self.op(OP_IMAGE, data=len(self.images))
        self.images.append(image)
        self.pending_image = True

    def wait_beats(self, count):
        self.op(OP_WAIT_BEATS, data=count)

    def wait_capture(self, closes=False):
        block = self.block
        assert closes == (block.state == tfm.SECOND and block.pair_index in block.passes)
        # a closing pair's readout starts within the capture margin, so its image is expected first
        if closes:
            self.op(OP_IMAGE, data=len(self.images))
        self.op(OP_WAIT_CAPTURE)
        image = block.capture_done()
        if image is None:
            return
        if closes:
            self.images.append(image)
            self.pending_image = True
        else:
            self.arm(image)

    def wait_idle(self):
        if self.pending_image:
            self.op(OP_WAIT_IMAGE)
            self.pending_image = False
        self.op(OP_WAIT_IDLE)
        if self.block.state == tfm.BUSY:
            self.block.idle()

    def pair(self, index, first, second, phases=(0, 0)):
        opening = self.block.open_polarity()
        self.fire(opening, index, first, phases[0])
        self.wait_capture()
        self.fire(1 - opening, index, second, phases[1])
        self.wait_capture()
        self.wait_idle()

    # bank reads

    def trace(self, element, first, count, measure=False):
        assert self.block.banks_known
        offset = len(self.words)
        words = self.block.banks[element][first:first + count]
        self.words.extend(words)
        self.op(OP_TRACE, element | (measure << 4), first, (offset << 16) | count)
        if measure:
            self.residual += residual(list(zip(range(first, first + count), words)))

    def save_residual(self, slot):
        self.op(OP_RESIDUAL_SAVE, data=slot)
        self.slots[slot] = self.residual
        self.residual = 0

    def section(self, number):
        self.op(OP_SECTION, data=number)

    # output

    def save(self):
        folder = os.path.join(ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        self.op(OP_END)
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            handle.write(HEADER)
            for word in self.ops:
                handle.write(f"{word:016x}\n")
        with open(os.path.join(folder, "beats.hex"), "w") as handle:
            handle.write(HEADER)
            for beats in self.blocks:
                for beat in beats:
                    handle.write("".join(f"{beat[e] & 0xFFF:03x}" for e in reversed(range(ELEMENTS))) + "\n")
        with open(os.path.join(folder, "words.hex"), "w") as handle:
            handle.write(HEADER)
            for word in self.words:
                handle.write(f"{word:08x}\n")
        with open(os.path.join(folder, "image.hex"), "w") as handle:
            handle.write(HEADER)
            for image in self.images:
                for beat in image:
                    handle.write(f"{beat:016x}\n")
        assert len(self.ops) <= 4096 and len(self.blocks) <= 48
        assert len(self.words) <= 16384 and len(self.images) <= 4
        print(f"{self.name}: {len(self.ops)} operations, {len(self.blocks)} blocks, "
              f"{len(self.words)} words, {len(self.images)} images")
        for note in self.notes:
            print(f"  {note}")


# geometry and echoes

ELEMENT_X = traces.element_positions()
SCATTERERS = [(0, 1200, 1.0), (-300, 1600, 0.8), (250, 2000, 0.7), (100, 900, 0.5)]
APODIZATION = [64, 96, 128, 160, 192, 224, 240, 255, 255, 240, 224, 192, 160, 128, 96, 64]


def imaging_config(t0=1450, config=0, gate=(5, 250), lag_init=None):
    settings = {
        CONFIG: config,
        GATE: (gate[1] << 16) | gate[0],
        T0: t0,
        PIX_X0: -630 & 0xFFFF,
        PIX_DX: 20,
        PIX_Z0: 700,
        PIX_DZ: 24,
    }
    for e in range(ELEMENTS):
        settings[ELEM_X + 4 * e] = ELEMENT_X[e] & 0xFFFF
        settings[APOD + 4 * e] = APODIZATION[e]
        settings[LAG_INIT + 4 * e] = (lag_init[e] if lag_init else 0) & 0xFF
    return settings


def echo_pair(transmit, true_lags, seed, t0=1450):
    return traces.pair(ELEMENT_X, SCATTERERS, transmit, t0, true_lags, seed)


def random_block(seed, span=2047):
    rng = random.Random(seed)
    return [[rng.randint(-span - 1, span) & 0xFFF for _ in range(ELEMENTS)] for _ in range(SAMPLES)]


# cases

WORKLOAD_TRUE = [3, -6, 10, -13, 0, 7, -2, 14, -9, 5, -4, 11, -15, 2, 8, -1]
WORKLOAD_ERROR = [4, -3, 5, -4, 3, -5, 4, -3, 5, -4, 3, -5, 4, -3, 5, -4]


def workload():
    case = Scenario("workload")
    lag_init = [t + d for t, d in zip(WORKLOAD_TRUE, WORKLOAD_ERROR)]
    case.configure(imaging_config(config=0x2, gate=(20, 230), lag_init=lag_init))

    # markers are ignored until the core sees FRAME_EN and refused while the copy runs
    case.burst_start(BURST_ENABLE, polarity=1)
    case.write(CTRL, 1)
    case.burst_stop(BURST_ENABLE, 29, 64)

    for transmit in range(16):
        first, second = echo_pair(transmit, WORKLOAD_TRUE, 100 + transmit)
        if transmit < 2:
            case.fire(0, transmit, first, transmit % 3)
        else:
            # the pulser fires each pair as soon as the block takes it
            case.fire_after_pass(0, transmit, first)
        case.wait_capture()
        case.fire(1, transmit, second, (transmit + 1) % 3)
        if transmit:
            case.wait_capture()
            continue

        # the pass, measured from the close of the second capture to the first marker taken
        case.burst_start(BURST_PASS, offset=SECOND_CLOSE, length=PROBE_CYCLES)
        case.block.capture_done()
        case.burst_stop(BURST_PASS, 1, PROBE_CYCLES - 1)
        case.block.idle()

        # a clear of UNPAIRED while it counts in every cycle
        case.burst_start(BURST_CLEAR)
        case.op(OP_WAIT_CYCLES, data=100)
        case.write(STATUS, 0x01)
        case.op(OP_WAIT_CYCLES, data=100)
        case.burst_stop(BURST_CLEAR)
        case.expect_counts()
    case.wait_idle()
    case.expect_counts()
    case.expect_lags()
    moved = sum(1 for e in range(ELEMENTS) if case.block.lags[e] != lag_init[e])
    case.notes.append(f"lags moved on {moved} elements: {case.block.lags}")
    return case


LAG_TRUE = [5, -27, 0, 16, -32, 37, -11, 21, 3, -5, 48, -40, 8, -19, 27, -2]
LAG_ERROR = [6, -6, 5, -5, 7, -7, 4, -4, 6, -6, 5, -5, 7, -7, 4, -4]
LAG_PAIRS = 12
LAG_MEASURED = [0, 1, 2, 3]
LAG_WINDOW = (16, 207)


def lag():
    case = Scenario("lag")
    lag_init = [t + d for t, d in zip(LAG_TRUE, LAG_ERROR)]
    case.configure(imaging_config(config=0x2, lag_init=lag_init))
    case.write(CTRL, 1)
    data = [echo_pair(7, LAG_TRUE, 300 + k) for k in range(2)]
    history = [list(case.block.lags)]
    for number in range(LAG_PAIRS):
        first, second = data[number % 2]
        # a repeated index would close the frame, so each pair of transmit 7's echoes takes its own index
        case.pair(number, first, second, phases=(number % 3, 2 - number % 3))
        case.expect_lags()
        history.append(list(case.block.lags))
        if number in (0, LAG_PAIRS - 1):
            for e in LAG_MEASURED:
                case.trace(e, LAG_WINDOW[0], LAG_WINDOW[1] - LAG_WINDOW[0] + 1, measure=True)
            case.save_residual(0 if number == 0 else 1)
    case.op(OP_RESIDUAL_FALLS, 0, 0, 1)
    for e in range(ELEMENTS):
        case.op(OP_LAG_NEAR, e, 0, LAG_TRUE[e] & 0xFF)
    final = history[-1]
    errors = [final[e] - LAG_TRUE[e] for e in range(ELEMENTS)]
    case.notes.append(f"final lag error by element: {errors}")
    case.notes.append(f"within one step: {sum(abs(x) <= 1 for x in errors)} of {ELEMENTS}")
    case.notes.append(f"residual after pair 1 {case.slots[0]:.3e}, after pair {LAG_PAIRS} {case.slots[1]:.3e}")
    return case


EDGE_LAGS = [
    [-64, -17, -1, 0, 1, 63, 64, 0x80, 0x7F, -16, 65, 16, -63, -65, -64, 64],
    [64, -64, -17, -1, 0, 1, 63, 64, -64, 0x81, -16, 0x7E, 16, -63, 33, -48],
]


# elements 12 to 14 lie at the far end from transmit element 15, so their in-range distances reach 23,166
SPREAD_ORDER = [3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 0, 1, 2, 15]
SPREAD_X = [-16000 + 2133 * k for k in SPREAD_ORDER]
SPREAD_LAGS = [12, -7, 30, -41, 3, 18, 40, -23, 9, -2, 25, -60, 0, 7, -15, 50]
SPREAD_FRAMES = [(15000, 5, 578), (36000, 250, 604)]


def edges():
    case = Scenario("edges")
    settings = imaging_config(t0=33000, lag_init=EDGE_LAGS[0])
    settings.update({PIX_X0: -20000 & 0xFFFF, PIX_DX: 640, PIX_Z0: 16000, PIX_DZ: 16})
    case.configure(settings)
    for number, lags in enumerate(EDGE_LAGS):
        if number:
            case.write(CTRL, 0)
            for e in range(ELEMENTS):
                case.write(LAG_INIT + 4 * e, lags[e] & 0xFF)
        case.write(CTRL, 1)
        case.expect_lags()
        first = random_block(500 + 2 * number)
        second = random_block(501 + 2 * number)
        case.fire(0, 15, first, phase=number)
        case.wait_capture()
        if number == 0:
            for e in (0, 6):
                case.trace(e, 0, SAMPLES)
        case.fire(1, 15, second, phase=2 - number)
        case.wait_capture()
        case.wait_idle()
        for e in range(ELEMENTS):
            case.trace(e, 0, SAMPLES)
        case.expect_lags()

    # distances over the whole square-root range, and a gate window of one word at each end
    for t0, word, seed in SPREAD_FRAMES:
        case.write(CTRL, 0)
        settings = imaging_config(t0=t0, config=0x2, gate=(word, word), lag_init=SPREAD_LAGS)
        settings.update({PIX_X0: -16000 & 0xFFFF, PIX_DX: 508, PIX_Z0: 0, PIX_DZ: 260})
        for e in range(ELEMENTS):
            settings[ELEM_X + 4 * e] = SPREAD_X[e] & 0xFFFF
        case.configure(settings)
        case.write(CTRL, 1)
        case.pair(15, random_block(seed), random_block(seed + 1), phases=(1, 0))
        case.expect_lags()
    return case


def markers():
    case = Scenario("markers")
    case.op(OP_READY, data=READY_RANDOM)
    lag_init = [t + d for t, d in zip(WORKLOAD_TRUE, WORKLOAD_ERROR)]
    case.configure(imaging_config(config=0x2, lag_init=lag_init))

    # ignored while the frame is disabled
    case.fire(1, 4)
    case.fire(0, 4)
    case.wait_idle()
    case.write(CTRL, 1)
    case.expect_counts()

    data = {k: echo_pair(k, WORKLOAD_TRUE, 700 + k) for k in range(16)}
    repeat = echo_pair(1, WORKLOAD_TRUE, 740)

    # dropped opening marker: the second marker arrives alone
    case.fire(1, 0, phase=1)
    # first pass of the frame is index 1
    case.pair(1, *data[1], phases=(2, 0))
    case.expect_counts()

    # marker in mid-capture opens the next pair
    case.fire(0, 2, data[2][0], phase=0)
    case.wait_beats(100)
    case.fire(0, 3, data[3][0], phase=1)
    case.wait_capture()
    case.fire(1, 3, data[3][1], phase=2)
    case.wait_capture()
    case.wait_idle()

    # configuration written mid-frame waits for the next frame start
    case.write(APOD + 4 * 3, 17)

    # other polarity with another index, then an orphan of the other polarity
    case.fire(0, 4, data[4][0])
    case.wait_capture()
    case.fire(1, 5, phase=1)
    case.fire(1, 4, phase=2)
    case.wait_idle()
    case.expect_counts()

    # opening marker after the first capture opens a new pair
    case.fire(0, 6, data[6][0], phase=2)
    case.wait_capture()
    case.fire(0, 7, data[7][0], phase=0)
    case.wait_capture()
    case.fire(1, 7, data[7][1], phase=1)
    case.wait_capture()
    case.wait_idle()

    # marker in mid second capture leaves the block idle and the lags as they were
    case.fire(0, 8, data[8][0])
    case.wait_capture()
    case.fire(1, 8, data[8][1], phase=1)
    case.wait_beats(50)
    case.fire(1, 8, phase=2)
    case.wait_idle()
    case.expect_counts()
    case.expect_lags()

    # marker during a pass
    case.fire(0, 9, data[9][0])
    case.wait_capture()
    case.fire(1, 9, data[9][1])
    case.wait_capture()
    case.op(OP_WAIT_CYCLES, data=600)
    case.fire(0, 10, phase=1)
    case.wait_idle()
    case.pair(10, *data[10], phases=(1, 1))

    # pair 15 lost to an opening marker of index 1, whose pair then closes the frame
    case.fire(0, 15, data[15][0], phase=2)
    case.wait_beats(80)
    case.fire(0, 1, repeat[0], phase=0)
    case.wait_capture()
    case.fire(1, 1, repeat[1], phase=2)
    case.wait_capture(closes=True)
    case.op(OP_WAIT_CYCLES, data=1000)
    case.fire(0, 5, phase=1)
    case.wait_idle()
    case.expect_counts()
    case.expect_lags()
    case.write(STATUS, 0x1F)
    case.expect_counts()

    # the held pass of index 1 opened the next frame, which runs every other index
    for number, transmit in enumerate([0] + list(range(2, 15))):
        case.pair(transmit, *data[transmit], phases=(number % 3, (number + 2) % 3))
    case.expect_counts()

    # index 15 ends the frame; a marker during the readout
    case.fire(0, 15, data[15][0])
    case.wait_capture()
    case.fire(1, 15, data[15][1])
    case.wait_capture()
    case.op(OP_WAIT_CYCLES, data=6000)
    case.fire(0, 3, phase=2)
    case.wait_idle()
    case.expect_counts()
    case.expect_lags()
    case.write(STATUS, 0x1F)
    case.expect_counts()

    # opening polarity negative; a repeated index closes the frame, and FRAME_EN falls during its readout
    case.write(CTRL, 0)
    case.write(CONFIG, 0x3)
    case.write(CTRL, 1)
    case.fire(0, 3, phase=1)
    case.pair(4, *data[4], phases=(2, 0))
    case.fire(1, 4, data[4][0], phase=1)
    case.wait_capture()
    case.fire(0, 4, data[4][1], phase=0)
    case.wait_capture(closes=True)
    case.write(CTRL, 0)
    case.wait_idle()
    case.expect_counts()
    case.expect_lags()

    # the held pair went with FRAME_EN, so pair 15 alone makes the next image
    case.write(CTRL, 1)
    case.expect_lags()
    case.pair(15, *data[15], phases=(2, 2))
    case.expect_counts()
    case.expect_lags()

    # a pair waiting for its second marker is dropped when FRAME_EN falls
    case.fire(1, 6, data[6][0], phase=1)
    case.wait_capture()
    case.op(OP_SETTLE)
    case.expect(STATUS, code=MASK_BUSY)
    case.write(CTRL, 0)
    case.write(CTRL, 1)
    case.fire(0, 6, phase=2)
    case.wait_idle()
    case.expect_counts()

    # once its second capture has opened, a pair completes with FRAME_EN low
    case.fire(1, 9, data[9][0], phase=0)
    case.wait_capture()
    case.fire(0, 9, data[9][1], phase=1)
    case.wait_beats(60)
    case.write(CTRL, 0)
    case.wait_capture()
    case.wait_idle()
    case.expect_counts()
    case.expect_lags()
    return case


CADENCE_LAGS = [5, -27, 0, 16, -32, 37, -11, 21, 3, -5, 48, -40, 8, -19, 27, -2]


def cadence():
    case = Scenario("cadence")
    case.configure(imaging_config(lag_init=CADENCE_LAGS))
    case.write(CTRL, 1)
    first, second = echo_pair(15, CADENCE_LAGS, 900)

    # early beats outside a capture are ignored
    case.op(OP_EARLY_BEAT, data=1)
    case.op(OP_WAIT_CYCLES, data=30)
    case.op(OP_EARLY_BEAT, data=2)
    case.op(OP_WAIT_CYCLES, data=30)
    case.expect_counts()

    case.fire(0, 15, first, phase=1)
    case.wait_beats(10)
    case.op(OP_EARLY_BEAT, data=1)
    case.block.sticky |= tfm.STICKY_CADENCE
    case.wait_beats(60)
    case.op(OP_EARLY_BEAT, data=2)
    case.wait_beats(100)
    case.op(OP_GAP, data=1)
    case.wait_beats(140)
    case.op(OP_GAP, data=3)
    case.wait_beats(150)
    case.op(OP_SETTLE)
    case.expect(STATUS, code=MASK_BUSY)
    case.wait_capture()
    case.expect_counts()
    case.expect(STATUS, code=MASK_BUSY)
    for e in (0, 7, 15):
        case.trace(e, 0, SAMPLES)
    case.write(STATUS, 0x10)
    case.expect_counts()

    case.fire(1, 15, second, phase=0)
    case.wait_beats(1)
    case.op(OP_EARLY_BEAT, data=2)
    case.block.sticky |= tfm.STICKY_CADENCE
    case.wait_beats(200)
    case.op(OP_EARLY_BEAT, data=1)
    case.op(OP_GAP, data=2)
    case.wait_capture()
    case.wait_idle()
    case.expect_counts()
    for e in (1, 8):
        case.trace(e, 0, SAMPLES)

    # markers at the close of each capture
    data = {k: echo_pair(k, CADENCE_LAGS, 960 + k) for k in (3, 5, 7, 9)}
    case.fire(0, 3, data[3][0], phase=1)
    case.fire_after(1, 3, FIRST_CLOSE - 1)
    case.expect_counts()
    case.fire(0, 3, data[3][0], phase=2)
    case.fire_after(1, 3, FIRST_CLOSE, data[3][1])
    case.wait_capture()
    case.wait_idle()
    for e in (3, 12):
        case.trace(e, 0, SAMPLES)
    case.fire(0, 5, data[5][0], phase=0)
    case.wait_capture()
    case.fire(1, 5, data[5][1], phase=1)
    case.fire_after(0, 5, SECOND_CLOSE - 1, data[5][0])
    case.wait_capture()
    case.expect_counts()
    case.fire(1, 5, data[5][1], phase=0)
    case.fire_after(0, 6, SECOND_CLOSE)

    # a trace read in a pass waits for its end
    case.trace(5, 17, 1)
    case.wait_idle()
    case.expect_counts()
    for e in (5, 14):
        case.trace(e, 0, SAMPLES)

    # a trace read in a first capture waits for its close and returns the new word
    case.fire(0, 9, data[9][0], phase=1)
    case.wait_beats(40)
    case.block.capture_done()
    case.trace(4, 100, 2)
    case.op(OP_WAIT_CAPTURE)
    case.fire(1, 9, data[9][1], phase=2)
    case.wait_capture()
    case.wait_idle()

    # FRAME_EN falls in a first capture: the pair is dropped, uncounted, when the capture closes
    case.fire(0, 7, data[7][0], phase=0)
    case.wait_beats(100)
    case.write(CTRL, 0)
    case.wait_capture()
    case.op(OP_SETTLE)
    case.expect(STATUS, code=MASK_BUSY)
    case.write(CTRL, 1)
    case.fire(1, 7, phase=1)
    case.expect_counts()

    # FRAME_EN falls and rises again in a first capture: the new frame starts at the close
    case.write(LAG_INIT + 4 * 2, 0x21)
    case.fire(0, 7, data[7][0], phase=2)
    case.wait_beats(100)
    case.write(CTRL, 0)
    case.write(CTRL, 1, settle=False)
    case.wait_capture()
    case.op(OP_SETTLE)
    case.expect(STATUS, code=MASK_BUSY)
    case.expect_lags()
    case.fire(1, 7, phase=0)
    case.expect_counts()
    return case


# odd weights, so that the lowest bit of every contribution can be 1
ODD_APODIZATION = [weight | 1 for weight in APODIZATION]


def stalls():
    case = Scenario("stalls")
    settings = imaging_config(lag_init=CADENCE_LAGS)
    for e in range(ELEMENTS):
        settings[APOD + 4 * e] = ODD_APODIZATION[e]
    case.configure(settings)
    case.write(CTRL, 1)
    first, second = echo_pair(15, CADENCE_LAGS, 950)
    case.op(OP_READY, data=READY_COLUMNS)
    case.pair(15, first, second, phases=(2, 1))
    case.expect_counts()
    case.op(OP_READY, data=READY_RANDOM)
    case.pair(15, first, second, phases=(0, 1))
    case.expect_counts()
    case.op(OP_READY, data=READY_AFTER_VALID)
    case.pair(15, first, second, phases=(1, 2))
    case.expect_counts()

    # the sink holds the last beat: the readout runs until it moves, and the copy follows
    case.op(OP_READY, data=READY_HOLD_LAST)
    case.fire(0, 15, first, phase=2)
    case.wait_capture()
    case.fire(1, 15, second, phase=0)
    case.wait_capture()
    case.op(OP_WAIT_HELD)
    case.fire(1, 4, phase=3)
    case.expect_counts()
    case.expect(STATUS, case.block.status() | 1 << 11, code=MASK_BUSY)
    case.write(STATUS, 0x04)
    case.burst_start(BURST_READOUT)
    case.op(OP_WAIT_CYCLES, data=50)
    case.op(OP_READY, data=READY_ALWAYS)
    case.op(OP_WAIT_CYCLES, data=300)
    case.burst_stop(BURST_READOUT, 0, 64)
    case.wait_idle()
    case.expect_counts()
    return case


def registers():
    case = Scenario("registers")

    # reset values
    case.section(0)
    case.expect_all_config()
    for address in (STATUS, UNPAIRED, DISCARDED, OVERRUN, FRAME_COUNT, PASS_CYCLES):
        case.expect(address)
    case.expect_lags()

    # every configuration register holds its fields
    case.section(1)
    rng = random.Random(11)
    for address in tfm.CONFIG_REGISTERS:
        case.write(address, rng.getrandbits(32))
        case.expect(address)
    for address in tfm.CONFIG_REGISTERS:
        case.expect(address)

    # byte strobes
    for address, data in ((GATE, 0x00A10B0C), (T0, 0x0000BEEF), (ELEM_X + 4 * 9, 0x12345678)):
        case.write(address, 0)
        for strobe in (0x1, 0x4, 0x2, 0x8, 0x0, 0xF):
            case.write_strobe(address, data ^ (0x01010101 * strobe), strobe)
            case.expect(address)
    case.write(CTRL, 0)
    case.write_strobe(CTRL, 1, 0x2)
    case.expect(CTRL)
    case.write(CTRL, 1)
    case.expect(CTRL)
    case.write(CTRL, 0)
    for data in (0x0A5C, 0x0F00, 0x00FF):
        case.write(TRACE_SEL, data)
        case.expect(TRACE_SEL)

    # unmapped and read-only addresses
    for address in (0x03C, 0x148, 0x14C, 0x200, 0x7FC, 0xFFC):
        case.op(OP_READ_ERROR, 0, address)
        case.op(OP_WRITE_ERROR, 0, address, 0xFFFFFFFF)
    for address in (UNPAIRED, DISCARDED, OVERRUN, FRAME_COUNT, PASS_CYCLES, tfm.LANES,
                    LAG, LAG + 0x3C, TRACE_DATA):
        case.op(OP_WRITE_ERROR, 0, address, 0x5A5A5A5A)
    case.op(OP_SETTLE)
    for address in (UNPAIRED, DISCARDED, OVERRUN, FRAME_COUNT, PASS_CYCLES):
        case.expect(address)
    case.expect_lags()

    # the low address bits are ignored
    case.write(T0 | 0x3, 0x1357)
    case.expect(T0)
    case.expect(T0 | 0x2, 0x1357)
    return case


RESET_LAGS = [9, -9, 20, -20, 3, -3, 40, -40, 0, 1, -1, 64, -64, 30, -30, 12]


def prime(case, settings, enable=True):
    """Puts the model in the state that a section starts from, without operations."""
    case.block = tfm.Block()
    for address, value in settings.items():
        case.block.write(address, value)
    if enable:
        case.block.write(CTRL, 1)


def resets():
    case = Scenario("resets")
    first, second = echo_pair(15, RESET_LAGS, 1100)
    other_first, other_second = echo_pair(3, RESET_LAGS, 1200)
    settings = imaging_config(lag_init=RESET_LAGS)

    # program and enable
    case.section(0)
    case.configure(settings)
    case.write(CTRL, 1)

    # a pair of index 15 and its image, in a frame that has just started
    case.section(1)
    prime(case, settings)
    case.pair(15, first, second, phases=(1, 2))

    # lags loaded from the initial values
    case.section(2)
    prime(case, settings)
    case.expect_lags()

    # configuration as programmed
    case.section(3)
    case.expect_all_config()

    # a pair of index 3 up to its pass
    case.section(4)
    prime(case, settings)
    case.fire(0, 3, other_first, phase=2)
    case.wait_capture()
    case.fire(1, 3, other_second, phase=0)
    case.wait_capture()

    # index 15 up to its readout
    case.section(5)
    prime(case, settings)
    case.fire(0, 15, first, phase=0)
    case.wait_capture()
    case.fire(1, 15, second, phase=1)
    case.wait_capture()

    # first capture in progress
    case.section(6)
    prime(case, settings)
    case.fire(0, 15, first, phase=0)
    case.wait_beats(120)

    # bank words after the pair of index 15
    case.section(7)
    prime(case, settings)
    case.block.marker(0, 15, first)
    case.block.capture_done()
    case.block.marker(1, 15, second)
    case.block.capture_done()
    for e in (2, 11):
        case.trace(e, 0, 32)

    # configuration at its reset values
    case.section(8)
    prime(case, {}, enable=False)
    case.expect_all_config()

    # second capture cut by the reset of the register file, then completed
    case.section(10)
    prime(case, settings)
    case.fire(0, 15, first, phase=2)
    case.wait_capture()
    case.fire(1, 15, second, phase=0)
    case.wait_beats(100)
    case.section(11)
    case.wait_capture()
    case.wait_idle()

    # configuration alone
    case.section(12)
    prime(case, {}, enable=False)
    case.configure(settings)

    # every register as after power-on
    case.section(9)
    prime(case, {}, enable=False)
    case.expect_all_config()
    for address in (STATUS, UNPAIRED, DISCARDED, OVERRUN, FRAME_COUNT, PASS_CYCLES):
        case.expect(address)
    case.expect_lags()
    return case


# stuck bits of the memory test, by set: (memory, word, bit, value), memory 16 + p being the
# accumulator of partition p; set 0 has none. The banks' bits differ from the word that the test
# leaves, so a trace read shows them.
MBIST_FAULTS = [
    [],
    [(5, 77, 12, 0), (18, 511, 63, 1)],
    [(10, 0, 30, 1), (17, 256, 32, 0)],
]


def mbist_tables(case):
    """Each stuck bit with its set, the words that hold the checkerboard's 0 word after the test
    and the faulty word's low 32 bits then, and the expected MBIST_STATUS of each set."""
    faults = []
    statuses = []
    for number, plants in enumerate(MBIST_FAULTS):
        status = tfm.mbist_status({memory: (word, bit, value) for memory, word, bit, value in plants})
        statuses.append(status)
        for memory, word, bit, value in plants:
            words, bits = tfm.memory_shape(memory)
            left = tfm.test_words(memory, (word, bit, value))
            kept = sum(left[a] == tfm.background_word(True, a, 0, bits) for a in range(words))
            faults.append((number << 88) | (memory << 80) | (word << 64) | (bit << 56) | (value << 48) | (kept << 32)
                          | (left[word] & 0xFFFFFFFF))
            print(f"  set {number}: memory {memory} word {word} bit {bit} stuck at {value}, "
                  f"{kept} of {words} words left as the checkerboard")
        print(f"  set {number}: MBIST_STATUS {status:08x}")
    with open(os.path.join(ROOT, case.name, "faults.hex"), "w") as handle:
        handle.write(HEADER)
        for word in faults:
            handle.write(f"{word:024x}\n")
    with open(os.path.join(ROOT, case.name, "status.hex"), "w") as handle:
        handle.write(HEADER)
        for status in statuses:
            handle.write(f"{status:08x}\n")


class MbistScenario(Scenario):
    def save(self):
        super().save()
        mbist_tables(self)


def mbist():
    case = MbistScenario("mbist")
    first, second = echo_pair(15, RESET_LAGS, 1300)
    settings = imaging_config(lag_init=RESET_LAGS)

    # program, leaving FRAME_EN at 0
    case.section(0)
    case.configure(settings)

    # a frame of index 15 alone, started at the end of a test
    case.section(2)
    prime(case, settings)
    case.pair(15, first, second, phases=(2, 0))

    # the same pair up to its pass, with its image armed
    case.section(3)
    prime(case, settings)
    case.fire(0, 15, first, phase=0)
    case.wait_capture()
    case.fire(1, 15, second, phase=1)
    case.wait_capture()

    # bank words that a test leaves
    case.section(4)
    prime(case, settings, enable=False)
    case.block.memory_test()
    for e, first_word in ((0, 0), (6, 32), (9, 120), (15, 240)):
        case.trace(e, first_word, 16)

    # a first capture in progress
    case.section(5)
    prime(case, settings)
    case.fire(0, 15, first, phase=0)
    case.wait_beats(120)
    return case


CASES = [workload, lag, edges, markers, cadence, stalls, registers, resets, mbist]


def main():
    names = sys.argv[1:]
    for build in CASES:
        if names and build.__name__ not in names:
            continue
        build().save()


if __name__ == "__main__":
    main()
