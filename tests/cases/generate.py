#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : stimulus programs and expected results of the bench cases
# ---------------------------------------------------------------------------
"""Writes NAME.stim.hex, NAME.tx0.hex, NAME.tx1.hex and NAME.sts.hex.

Run from the repository root: python3 tests/cases/generate.py
With --grade 1g25 the same cases are generated for the clk_dac periods of
the 1.25 GHz speed grade and written as NAME_1g25.*. With --derivative 4bank
the revision case is generated for the four-bank derivative's REVISION and
written as revision_4bank.*, together with the derivative's own cases
(long_frames_4bank.*).
"""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import chain
import grades
import timeline as T

PLACEMENT_READINGS = 12
CHECK_READINGS     = 200
MARGIN             = 24
TRIAL_WAITS        = [0, 8, 16, 32, 48, 64, 96, 128, 192, 256, 384, 512, 768, 1024, 1536, 2048, 3072, 4096]

QPSK, QAM16, QAM64 = 0, 1, 2

STATUS_FIFO_DEPTH = 16
STATUS_POINTERS   = 2 * STATUS_FIFO_DEPTH
STATUS_HOLD_MAC   = 200
TEST_HOLD_MAC     = 2000
TEST_SCAN_CYCLES  = 32
UNUSED_ADDRESS    = 0x30
SLOT_FILL_WORDS   = 70

# The model lets the status FIFO hold 16 to 18 words, so 20 read-backs behind
# a hold drop two in every timing and two more in some.
FILL_READS        = 20
FILL_ADDRESS      = T.REG_CH0_GAIN
FILL_HOLD_MAC     = 400
STATUS_DRAIN_MAC  = 2 * STATUS_FIFO_DEPTH + 8
CUT_WRITES        = 30
STREAM_LEAD       = 12
STREAM_STROBES    = 4
STREAM_READS      = 5
READ_ADDRESSES    = [T.REG_CH0_FREQ, T.REG_CH0_FREQ_HIGH, T.REG_CH0_ADVANCE, T.REG_CH0_GAIN,
                     T.REG_CH1_FREQ, T.REG_CH1_FREQ_HIGH, T.REG_CH1_ADVANCE, T.REG_CH1_GAIN,
                     T.REG_STATE, T.REG_LAST_SEQ, T.REG_OVERFLOW, T.REG_SLOTS]

# Addresses one bit away from REVISION, and 0x26 above it, which read 0 or
# their own register, so that a decode that ignores an address bit is seen
REVISION_NEIGHBOURS = [T.REG_SLOTS, 0x26, 0x27, T.REG_STATE, 0x2D, 0x35, 0x05, 0x65, 0xA5]
REVISION_WRITES     = [0x00000000, 0xFFFFFFFF, 0x0000FEFA, 0x00000106]

# Clock-domain waits of the timeline case's further descriptor writes
# against a scheduling read, by grade. The write and the read meet in one
# clk_qtr cycle only at some phases of clk_mac against clk_qtr. At 0.8 ns
# none of the five common attempts meets, with or without idle cycles
# between words, so the grade adds these six, which meet in both runs.
GRADE_MAP_WAITS = {"1g25": [2, 4, 3, 5, 1, 3]}

# REVISION of each derivative. A derivative keeps the part's function at the
# ports, so only the cases that read REVISION differ from the part's. The
# derivative's own cases reach rows that only its bank layout has, and are
# not generated for the part or a grade.
DERIVATIVE_REVISION = {"4bank": 0x0107}
DERIVATIVE_CASES    = {"revision", "long_frames"}
DERIVATIVE_ONLY     = {"long_frames"}


class CaseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------

class Case:
    # Every case is checked in the corner reading, but the locked cases were
    # placed without it, and a grade's cases are placed with it.
    corner = False
    grade = None

    def __init__(self, name, seed, accounted=False):
        self.name = name
        self.seed = seed
        self.accounted = accounted
        self.hold = None
        self.steps = []
        self.rng = np.random.default_rng(seed)

    # -----------------------------------------------------------------------
    # Operations
    # -----------------------------------------------------------------------

    def add(self, op, data=0, aux=0):
        self.steps.append(T.Step(op, data, aux))

    def word(self, data):
        self.add(T.Op.WORD, data)

    def wait_dac(self, cycles):
        if cycles > 0:
            self.add(T.Op.WAIT_DAC, int(cycles))

    def wait_mac(self, cycles):
        self.add(T.Op.WAIT_MAC, cycles)

    def reset_dac(self, cycles):
        self.add(T.Op.RESET_DAC, cycles)

    def reset_mac(self, cycles):
        self.add(T.Op.RESET_MAC, cycles)

    def hold_status(self, cycles):
        self.hold = (len(self.steps), cycles)
        self.add(T.Op.STATUS_HOLD, cycles)

    def test_mode(self, cycles, waiting):
        self.add(T.Op.TEST_MODE, cycles, waiting)

    def mark_open(self, chain_index):
        self.add(T.Op.MARK, chain_index, T.MARK_OPEN)

    def mark_close(self):
        self.add(T.Op.MARK, 0, T.MARK_CLOSE)

    # -----------------------------------------------------------------------
    # Packets
    # -----------------------------------------------------------------------

    def write(self, address, data):
        self.word(T.write_word(address, data))

    def read(self, address):
        self.word(T.read_word(address))

    def frame_words(self, seq, modulation, symbols, offset=0, extra_words=0, spare=0):
        per_word = chain.MODULATIONS[modulation].per_word
        length = math.ceil(symbols / per_word) + extra_words
        header = T.FrameHeader(seq, length, offset, modulation, symbols, spare)
        payload = [int(value) for value in self.rng.integers(0, 1 << 64, size=length, dtype=np.uint64)]
        return [header.word()] + payload

    def frame(self, seq, modulation, symbols, **fields):
        for data in self.frame_words(seq, modulation, symbols, **fields):
            self.word(data)

    def random_symbols(self, low, high):
        return int(self.rng.integers(low, high + 1))

    # -----------------------------------------------------------------------
    # Timing
    # -----------------------------------------------------------------------

    def outcomes(self, steps):
        return [(T.simulate(steps, timing, self.accounted), timing)
                for timing in T.timings(PLACEMENT_READINGS, self.seed, self.corner)]

    def wait_for(self, *windows, middle=False):
        """Wait so that the next operation starts inside every window in every timing reading."""
        low, high = -math.inf, math.inf
        for outcome, timing in self.outcomes(self.steps):
            for window in windows:
                start, end = window(outcome, timing)
                low = max(low, start - outcome.end_time)
                high = min(high, end - outcome.end_time)
        if low > high:
            raise CaseError("%s: no wait fits the window (%.0f > %.0f) at step %d"
                            % (self.name, low, high, len(self.steps)))
        if middle and high < math.inf:
            wait = (low + high) / 2
        else:
            wait = min(low + MARGIN, high)
        self.wait_dac(math.ceil(max(wait, 0)))

    def place(self, build):
        """Append the operations of build after the shortest wait that keeps the outcome certain."""
        for wait in TRIAL_WAITS:
            trial = Case(self.name, self.seed, self.accounted)
            trial.steps = list(self.steps)
            trial.rng = np.random.default_rng(self.seed + len(self.steps))
            trial.wait_dac(wait)
            build(trial)
            try:
                T.expected(trial.steps, PLACEMENT_READINGS, self.seed, self.accounted, self.corner)
            except T.TimingError:
                continue
            self.wait_dac(wait)
            build(self)
            return
        raise CaseError("%s: no wait up to %d cycles makes step %d certain"
                        % (self.name, TRIAL_WAITS[-1], len(self.steps)))

    # -----------------------------------------------------------------------
    # Strobes
    # -----------------------------------------------------------------------

    def strobe(self):
        self.add(T.Op.STROBE)

    def strobe_after(self, seq):
        """Strobe while frame seq plays, so the next frame follows it back to back."""
        self.wait_for(inside(seq), middle=True)
        self.strobe()

    def strobe_alone(self, offset=0, advance=0):
        """Strobe after every frame is ready and the frame before has left silence behind it."""
        self.wait_for(all_ready(), link_settled(), silence(offset, advance))
        self.strobe()

    def quiet(self):
        self.wait_for(settled())

    def status_count(self):
        return len(T.expected(self.steps, PLACEMENT_READINGS, self.seed, corner=self.corner).status)

    def reads(self, count):
        for index in range(count):
            self.read(READ_ADDRESSES[index % len(READ_ADDRESSES)])

    def read_racing(self, address):
        self.add(T.Op.WORD, T.read_word(address), T.WORD_RACING)

    def overfill(self, hold=FILL_HOLD_MAC):
        """Hold the status link and send more read-backs than the status FIFO holds in any timing."""
        self.hold_status(hold)
        for _ in range(FILL_READS):
            self.read(FILL_ADDRESS)
        self.parsed()

    def status_left(self):
        """Wait until the last status hold has ended and the words behind it have left.

        The model takes a hold in clk_mac cycles, but its readings may pair a
        short clk_mac period with fast words, so the end of the hold is
        counted here from the shortest time that the steps since it can take.
        """
        if self.hold is not None:
            first, cycles = self.hold
            elapsed = 0.0
            for step in self.steps[first + 1:]:
                if step.op == T.Op.WORD or step.op == T.Op.STROBE:
                    elapsed += 1
                elif step.op == T.Op.WAIT_MAC:
                    elapsed += step.data
                elif step.op == T.Op.WAIT_DAC:
                    elapsed += step.data * T.PERIOD_NS[1] / 2.0
            remaining = math.ceil(cycles + STATUS_DRAIN_MAC - elapsed)
            if remaining > 0:
                self.wait_mac(remaining)
            self.hold = None
        self.wait_for(status_left())

    def parsed(self):
        self.wait_for(parsed())


# ---------------------------------------------------------------------------
# Windows for the start of the next operation
# ---------------------------------------------------------------------------

def strobe_delay(timing):
    return timing.mac + T.STROBE_SYNC[0], timing.mac + T.STROBE_SYNC[1]


def last_start(outcome, seq):
    starts = [entry for entry in outcome.starts if entry["seq"] == seq]
    if not starts:
        raise CaseError("frame %d has not started" % seq)
    return starts[-1]


def inside(seq):
    def window(outcome, timing):
        entry = last_start(outcome, seq)
        early, late = strobe_delay(timing)
        first = entry["start"] + T.GUARD + MARGIN
        last = entry["start"] + T.QTR * entry["symbols"] - T.STROBE_BEFORE_END - MARGIN
        ready = max(outcome.ready.values(), default=0.0) + T.GUARD + MARGIN
        return max(first, ready) - early, last - late
    return window


def started(seq):
    def window(outcome, timing):
        return last_start(outcome, seq)["start"] + 4 * T.GUARD, math.inf
    return window


def all_ready():
    def window(outcome, timing):
        early, _ = strobe_delay(timing)
        return max(outcome.ready.values(), default=0.0) + T.GUARD + MARGIN - early, math.inf
    return window


def link_settled():
    def window(outcome, timing):
        early, _ = strobe_delay(timing)
        return outcome.last_link_event + T.GUARD + MARGIN - early, math.inf
    return window


def silence(offset, advance):
    coarse, _, _ = chain.advance_parts(advance)

    def window(outcome, timing):
        if not outcome.starts:
            return -math.inf, math.inf
        early, _ = strobe_delay(timing)
        end = max(entry["start"] + T.QTR * entry["symbols"] for entry in outcome.starts)
        launch = T.QTR * (offset + T.LAUNCH_BASE - coarse)
        return end + T.QTR * T.SILENCE_QTR + MARGIN - launch - early, math.inf
    return window


def answered():
    def window(outcome, timing):
        return outcome.last_link_event + T.GUARD + MARGIN + 64, math.inf
    return window


def output_end(entry):
    coarse, _, _ = chain.advance_parts(entry["advance"])
    return entry["start"] + T.QTR * (coarse + entry["symbols"]) + T.OUTPUT_TAIL


def parsed():
    def window(outcome, timing):
        return outcome.last_link_event + T.GUARD + MARGIN, math.inf
    return window


def status_left():
    def window(outcome, timing):
        return max(outcome.last_status_leave, outcome.last_link_event) + T.GUARD + MARGIN, math.inf
    return window


def settled():
    def window(outcome, timing):
        end = max([outcome.last_status_leave, outcome.last_event]
                  + [output_end(entry) for entry in outcome.starts])
        return end + T.GUARD + MARGIN, math.inf
    return window


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 101)
    case.write(T.REG_CH0_FREQ, 0x00A3D70A)
    case.write(T.REG_CH0_GAIN, 1024)
    case.write(T.REG_CH0_ADVANCE, 0)
    case.write(T.REG_CH1_FREQ, 0xFF5C28F6)
    case.write(T.REG_CH1_GAIN, 1024)
    case.write(T.REG_CH1_ADVANCE, 0)

    first, count, lookahead = 100, 12, 4
    modulations = [QAM64, QAM16, QPSK]
    plan = [(first + index, modulations[index % 3], case.random_symbols(300, 600)) for index in range(count)]
    for seq, modulation, symbols in plan[:lookahead + 1]:
        case.frame(seq, modulation, symbols)
    case.strobe_alone()

    # the last three frames play on chain 1, so both chains give a latency
    cutover_seq = plan[count - 3][0]
    case.place(lambda trial: trial.write(T.REG_CUTOVER, cutover_seq))

    reads = {2: T.REG_CH0_FREQ, 4: T.REG_STATE, 6: T.REG_LAST_SEQ, 8: T.REG_CH0_FREQ_HIGH, 10: T.REG_CH0_GAIN}
    for index in range(1, count):
        case.strobe_after(plan[index - 1][0])
        if index == 3:
            case.mark_open(0)
        if index == count - 3:
            case.wait_for(inside(plan[index - 1][0]))
            case.mark_close()
        if index + lookahead < count:
            seq, modulation, symbols = plan[index + lookahead]
            case.frame(seq, modulation, symbols)
        if index in reads:
            case.place(lambda trial, address=reads[index]: trial.read(address))

    case.wait_for(inside(plan[-1][0]))
    case.quiet()
    case.read(T.REG_SLOTS)
    return case


def case_modulation():
    case = Case("modulation", 102)
    bursts = [
        (QPSK,  96,  1024, 0x01000000, 0),
        (QAM16, 96,  1024, 0xFF000000, 0),
        (QAM64, 100, 1024, 0x0147AE14, 0),
        (QAM64, 80,  4095, 0xFD70A3D7, 0),
        (QAM16, 64,  2048, 0x40000000, 3),
        (QPSK,  64,  512,  0xC0000000, 0),
        (QAM64, 120, 3000, 0x7FFFFFFF, 1),
        (QAM16, 48,  1536, 0x80000000, 0),
    ]
    for index, (modulation, symbols, gain, frequency, offset) in enumerate(bursts):
        case.write(T.REG_CH0_GAIN, gain)
        case.write(T.REG_CH0_FREQ, frequency)
        extra = 1 if index == 6 else 0
        spare = 0xA5A5A if index % 2 else 0
        case.frame(10 + index, modulation, symbols, offset=offset, extra_words=extra, spare=spare)
        case.strobe_alone(offset=offset)
        case.wait_for(started(10 + index))

    # back-to-back frames whose advance, gain and frequency differ, so each
    # change lands at a frame boundary inside one burst
    case.quiet()
    case.write(T.REG_CH0_ADVANCE, 0)
    case.write(T.REG_CH0_GAIN, 1024)
    case.write(T.REG_CH0_FREQ, 0x00400000)
    case.frame(20, QPSK, 400)
    case.frame(21, QAM16, 400)
    case.frame(22, QAM64, 400)
    case.strobe_alone()
    case.place(lambda trial: (trial.write(T.REG_CH0_ADVANCE, 300), trial.write(T.REG_CH0_GAIN, 1500),
                              trial.write(T.REG_CH0_FREQ, 0xFFA00000)))
    case.strobe_after(20)
    case.place(lambda trial: (trial.write(T.REG_CH0_ADVANCE, 700), trial.write(T.REG_CH0_GAIN, 800),
                              trial.write(T.REG_CH0_FREQ, 0x00123456)))
    case.strobe_after(21)

    # register widths and read-only addresses
    case.quiet()
    case.write(T.REG_CH0_GAIN, 0xFFFFF800)
    case.write(T.REG_CH0_FREQ_HIGH, 0x1234)
    case.read(T.REG_CH0_GAIN)
    case.read(T.REG_CH0_FREQ)
    case.read(T.REG_CH0_FREQ_HIGH)
    case.read(UNUSED_ADDRESS)

    # read-backs left waiting for a run in test mode, where the status link
    # moves on scan_clk
    case.quiet()
    case.hold_status(TEST_HOLD_MAC)
    case.reads(6)
    case.wait_for(answered())
    case.test_mode(TEST_SCAN_CYCLES, 6)
    return case


def case_cutover():
    case = Case("cutover", 103)
    case.write(T.REG_CH0_GAIN, 1024)
    case.write(T.REG_CH0_FREQ, 0x00800000)
    case.write(T.REG_CH0_ADVANCE, 300)
    case.write(T.REG_CH1_GAIN, 1400)
    case.write(T.REG_CH1_FREQ, 0xFF400000)
    case.write(T.REG_CH1_ADVANCE, 1700)

    # first cutover, to chain 1 at 40
    case.frame(38, QAM16, 320)
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 40))
    case.read(T.REG_STATE)
    case.read(T.REG_CUTOVER)
    case.frame(39, QAM64, 340)
    case.frame(40, QPSK, 360)
    case.frame(41, QAM16, 330)
    case.strobe_alone()
    for seq in (38, 39, 40):
        case.strobe_after(seq)
    case.quiet()
    case.read(T.REG_STATE)

    # second cutover, back to chain 0 at 44
    case.write(T.REG_CH0_GAIN, 900)
    case.write(T.REG_CH0_FREQ, 0x01100000)
    case.write(T.REG_CH0_ADVANCE, 2600)
    case.write(T.REG_CUTOVER, 44)
    case.frame(42, QAM64, 310)
    case.frame(43, QPSK, 350)
    case.frame(44, QAM16, 300)
    case.frame(45, QAM64, 330)
    case.strobe_alone()
    for seq in (42, 43, 44):
        case.strobe_after(seq)
    case.quiet()
    case.read(T.REG_STATE)
    case.read(T.REG_LAST_SEQ)
    return case


def case_wrap():
    case = Case("wrap", 104)
    case.write(T.REG_CH0_FREQ, 0x00600000)
    case.write(T.REG_CH1_FREQ, 0xFFA00000)
    case.write(T.REG_CH1_GAIN, 1200)
    case.write(T.REG_CH1_ADVANCE, 900)

    numbers = [1019, 1020, 1021, 1022, 1023, 0, 1, 2, 3, 4]
    modulations = [QPSK, QAM16, QAM64]
    plan = [(seq, modulations[index % 3], case.random_symbols(300, 360)) for index, seq in enumerate(numbers)]
    case.frame(*plan[0])
    case.frame(*plan[1])
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 2))
    case.frame(*plan[2])
    case.frame(*plan[3])
    case.strobe_alone()

    lookahead = 3
    for index in range(1, len(plan)):
        case.strobe_after(plan[index - 1][0])
        if index + lookahead < len(plan):
            case.frame(*plan[index + lookahead])
    case.quiet()
    case.read(T.REG_LAST_SEQ)
    case.read(T.REG_STATE)
    return case


def case_arming():
    case = Case("arming", 105)
    case.write(T.REG_CH1_GAIN, 1800)
    case.write(T.REG_CH1_FREQ, 0x00200000)

    # strobe before any frame
    case.strobe()
    case.wait_dac(200)

    case.frame(200, QAM16, 320, offset=100)
    case.frame(201, QPSK, 320)

    # stale, late, accepted and repeated arming
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 201))
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 195))
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 204))
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 206))
    case.place(lambda trial: trial.read(T.REG_STATE))

    # overrun while frame 200 waits out its offset
    case.strobe_alone(offset=100)
    case.wait_mac(24)
    case.strobe()

    case.frame(202, QAM64, 330)
    case.frame(203, QPSK, 340)
    case.frame(204, QAM16, 310)
    case.frame(205, QAM64, 300)
    for seq in (200, 201, 202, 203, 204):
        case.strobe_after(seq)
    case.quiet()
    case.read(T.REG_STATE)
    case.read(T.REG_LAST_SEQ)

    # Back to chain 0 at 207. A strobe overruns frame 206 while it waits out
    # its offset on chain 1, and the oldest ready frame is then 207 on the
    # other chain's map, so the scheduled frame's descriptor must not follow
    # the overrun strobe's choice.
    case.place(lambda trial: trial.write(T.REG_CUTOVER, 207))
    case.frame(206, QAM16, 320, offset=100)
    case.frame(207, QPSK, 330)
    case.strobe_alone(offset=100)
    case.wait_mac(24)
    case.strobe()
    case.strobe_after(206)
    case.quiet()
    case.read(T.REG_STATE)
    return case


def case_reset_mac():
    case = Case("reset_mac", 106)
    case.write(T.REG_CH0_GAIN, 1100)
    case.write(T.REG_CH0_FREQ, 0x00400000)
    case.frame(300, QAM64, 600)
    case.frame(301, QPSK, 400)
    case.strobe_alone()

    # cut frame 302 while frame 300 plays
    words = case.frame_words(302, QAM16, 320)
    case.wait_for(started(300))
    for data in words[:4]:
        case.word(data)
    case.wait_dac(120)
    case.reset_mac(8)

    # header in the first cycle after the reset, then the frame again
    for data in case.frame_words(302, QAM16, 320):
        case.word(data)
    case.strobe_after(300)
    case.strobe_after(301)
    case.quiet()
    case.read(T.REG_SLOTS)
    case.read(T.REG_LAST_SEQ)

    # MAC resets at packet boundaries, after a whole frame packet, while the
    # parser works through writes to an unused address. Each reset waits one
    # clk_mac cycle longer after its writes than the one before, so one of
    # them meets the parser on a write's header. No frame is cut, so no 0xB
    # may follow.
    for attempt in range(4):
        case.quiet()
        header = T.FrameHeader(310 + attempt, 2, 0, 3, 40)
        case.place(lambda trial, header=header: send_raw(trial, header))
        for index in range(40):
            case.write(UNUSED_ADDRESS, index)
        case.wait_mac(attempt)
        case.reset_mac(8)
        case.wait_dac(200)
    case.quiet()
    return case


def case_reset_dac():
    case = Case("reset_dac", 107)
    case.write(T.REG_CH0_GAIN, 800)
    case.write(T.REG_CH0_FREQ, 0x00300000)
    case.write(T.REG_CH0_ADVANCE, 500)
    case.frame(512, QPSK, 200)
    case.strobe_alone()
    case.frame(530, QAM64, 150)
    case.quiet()

    # reset in the middle of frame 531's packet
    words = case.frame_words(531, QAM16, 160)
    for data in words[:5]:
        case.word(data)
    case.reset_dac(24)

    # rest of the cut packet in the first cycle after the reset
    for data in words[5:]:
        case.word(data)
    for address in (T.REG_CH0_GAIN, T.REG_CH0_FREQ, T.REG_CH0_ADVANCE, T.REG_STATE,
                    T.REG_LAST_SEQ, T.REG_SLOTS, T.REG_OVERFLOW):
        case.read(address)

    # the timeline restarts at 517, and the stale 530 never launches
    case.frame(517, QAM16, 320)
    case.frame(518, QAM64, 330)
    case.strobe_alone()
    case.strobe_after(517)
    case.strobe_after(518)
    case.quiet()
    case.frame(530, QPSK, 96)
    case.strobe_alone()
    case.quiet()
    case.read(T.REG_LAST_SEQ)
    return case


def case_maxframe():
    case = Case("maxframe", 108)
    case.write(T.REG_CH0_FREQ, 0xFFE00000)

    # largest frame, then the smallest back to back
    case.frame(10, QAM64, 2550, spare=0xFFFFF)
    case.frame(11, QPSK, 32)
    case.strobe_alone()
    case.strobe_after(10)
    case.quiet()

    # bad headers and unknown packets
    for header in (T.FrameHeader(12, 4, 0, 3, 40),
                   T.FrameHeader(13, 2, 0, QPSK, 31),
                   T.FrameHeader(14, 1, 0, QPSK, 33),
                   T.FrameHeader(15, 0, 0, QAM16, 40)):
        case.place(lambda trial, header=header: send_raw(trial, header))
    for word in ((0x0 << 60) | 0x1234, (0x7 << 60) | 0x00FF_0000_0000_5678, (0xF << 60) | 0xBEEF):
        case.place(lambda trial, word=word: trial.word(word))
    case.place(lambda trial: trial.write(T.REG_STATE, 0x30))
    case.place(lambda trial: trial.read(T.REG_STATE))

    # a good frame after them keeps the packet boundaries
    case.frame(12, QAM16, 100)
    case.strobe_alone()
    case.quiet()
    case.read(T.REG_LAST_SEQ)

    # Every slot taken, each frame with more than 64 payload words so that
    # every bank is written above word 64, then all eight back to back
    for seq in range(20, 28):
        case.frame(seq, QPSK, 120, extra_words=SLOT_FILL_WORDS - 4)
    case.wait_for(all_ready())
    case.place(lambda trial: trial.read(T.REG_SLOTS))
    case.strobe_alone()
    for seq in range(20, 27):
        case.strobe_after(seq)
    case.quiet()
    case.read(T.REG_SLOTS)

    # The status FIFO filled to its depth with its read pointer at 3, 23, 13
    # and 29, which between them put each pointer bit in both states where a
    # wrong bit makes the FIFO look full early.
    for position in (3, 23, 13, 29):
        case.quiet()
        case.reads((position - case.status_count()) % STATUS_POINTERS)
        case.quiet()
        case.hold_status(STATUS_HOLD_MAC)
        case.reads(STATUS_FIFO_DEPTH)
    case.quiet()
    return case


def send_raw(case, header):
    case.word(header.word())
    for _ in range(header.length):
        case.word(int(case.rng.integers(0, 1 << 64, dtype=np.uint64)))


def case_backpressure():
    case = Case("backpressure", 109)
    case.write(T.REG_CH0_FREQ, 0x00900000)
    plan = [(400 + index, [QAM16, QPSK, QAM64][index % 3], case.random_symbols(320, 420)) for index in range(7)]
    for seq, modulation, symbols in plan[:3]:
        case.frame(seq, modulation, symbols)
    case.strobe_alone()

    # status held while frames and reads go on
    case.hold_status(4500)
    for index in range(1, len(plan)):
        case.strobe_after(plan[index - 1][0])
        if index + 2 < len(plan):
            case.frame(*plan[index + 2])
        for address in (T.REG_LAST_SEQ, T.REG_STATE, T.REG_CH0_FREQ, T.REG_SLOTS, T.REG_CH0_GAIN, T.REG_CH1_GAIN):
            case.read(address)
    case.quiet()
    case.read(T.REG_OVERFLOW)
    return case


def case_advance():
    case = Case("advance", 110)
    case.write(T.REG_CH0_FREQ, 0x00200000)
    modulations = [QPSK, QAM16, QAM64]
    for index, advance in enumerate(range(0, 2049, 64)):
        case.write(T.REG_CH0_ADVANCE, advance)
        case.frame(600 + index, modulations[index % 3], 40)
        case.strobe_alone(advance=advance)
        case.wait_for(started(600 + index))
    case.quiet()
    case.read(T.REG_CH0_ADVANCE)
    return case


def case_timeline():
    case = Case("timeline", 111)
    case.write(T.REG_CH0_FREQ, 0x00500000)

    # out of order arrival, launched in order
    case.frame(58, QAM16, 340)
    case.frame(60, QPSK, 330)
    case.frame(59, QAM64, 320)
    case.strobe_alone()
    case.strobe_after(58)
    case.strobe_after(59)

    # 61 never comes, 63 comes twice
    case.frame(62, QAM16, 360)
    case.frame(63, QPSK, 350)
    case.place(lambda trial: trial.frame(63, QPSK, 350))
    case.strobe_after(60)

    # descriptor write of 64 just before the scheduling read of 63 in the same map
    words = case.frame_words(64, QPSK, 340)
    case.wait_for(inside(62), middle=True)
    for data in words:
        case.word(data)
    case.strobe()
    case.strobe_after(63)

    # late frames
    case.place(lambda trial: trial.frame(61, QAM64, 100))
    case.place(lambda trial: trial.frame(63, QPSK, 64))
    case.quiet()
    case.read(T.REG_LAST_SEQ)

    # two ready frames in map entries 16 and 24, which differ in one index bit
    case.frame(80, QAM16, 120)
    case.frame(88, QPSK, 110)
    case.strobe_alone()
    case.strobe_after(80)
    case.quiet()
    case.read(T.REG_LAST_SEQ)

    # descriptor writes against the scheduling read of an entry with index
    # bit 3 set, with the strobe moved around the written frame's last words
    attempts = [(0, 2), (0, 3), (0, 4), (0, 5), (0, 6)]
    attempts += [(0, wait) for wait in GRADE_MAP_WAITS.get(Case.grade, [])]
    for attempt, (words_after, wait) in enumerate(attempts):
        base = 96 + 16 * attempt
        playing, scheduled, written = base, base + 9, base + 10
        case.frame(playing, QPSK, 200)
        case.frame(scheduled, QAM16, 64)
        case.strobe_alone()
        words = case.frame_words(written, QPSK, 64)
        case.wait_for(inside(playing), middle=True)
        for data in words[:len(words) - words_after]:
            case.word(data)
        if wait:
            case.wait_mac(wait)
        case.strobe()
        for data in words[len(words) - words_after:]:
            case.word(data)
        case.strobe_after(scheduled)
        case.quiet()
    return case


# ---------------------------------------------------------------------------
# OVERFLOW read clear
# ---------------------------------------------------------------------------

def case_clear_link():
    case = Case("clear_link", 112, accounted=True)

    # a read-back that takes the count and is then dropped at the link
    case.overfill()
    case.read(T.REG_OVERFLOW)
    case.parsed()
    case.read(FILL_ADDRESS)
    case.read(FILL_ADDRESS)
    case.status_left()

    # two reads back to back, the second after nothing more was dropped
    case.read(T.REG_OVERFLOW)
    case.read(T.REG_OVERFLOW)
    case.quiet()
    return case


def case_clear_same_cycle():
    case = Case("clear_same_cycle", 113, accounted=True)

    # OVERFLOW reads back to back behind a full status FIFO, with strobes
    # without a frame between them. The reads queue in the ingest FIFO, so
    # their read-backs follow each other closely and the drop of a strobe's
    # event can fall in a read-back's own cycle.
    case.overfill(2 * FILL_HOLD_MAC)
    for _ in range(STREAM_LEAD):
        case.read_racing(T.REG_OVERFLOW)
    for _ in range(STREAM_STROBES):
        case.wait_mac(T.STROBE_SPACING_MAC // 2)
        case.strobe()
        for _ in range(STREAM_READS):
            case.read_racing(T.REG_OVERFLOW)

    # A read after the stream may still meet its last drops. The read after
    # that returns the one drop between them, and the read after the hold
    # the drop of that read-back.
    case.parsed()
    case.read_racing(T.REG_OVERFLOW)
    case.parsed()
    case.read(T.REG_OVERFLOW)
    case.status_left()
    case.read(T.REG_OVERFLOW)
    case.quiet()
    return case


def cut_read(case):
    """An OVERFLOW read behind enough ignored writes that it still waits in the ingest FIFO."""
    for index in range(CUT_WRITES):
        case.write(UNUSED_ADDRESS, index)
    case.read(T.REG_OVERFLOW)


def case_clear_reset_mac():
    case = Case("clear_reset_mac", 114, accounted=True)
    case.write(T.REG_CH0_FREQ, 0x00280000)
    case.frame(700, QAM64, 2000)
    case.strobe_alone()
    case.wait_for(started(700))

    # drops while frame 700 plays
    case.overfill()
    case.status_left()

    # MAC reset with one read-back waiting in the status FIFO and one read
    # still in the ingest FIFO, then a read as the first word after it
    case.hold_status(FILL_HOLD_MAC)
    case.read(T.REG_OVERFLOW)
    case.parsed()
    cut_read(case)
    case.reset_mac(8)
    case.read(T.REG_OVERFLOW)
    case.status_left()

    # MAC reset with drops counted and no read in flight: the count is kept
    case.overfill()
    case.status_left()
    case.reset_mac(8)
    case.read(T.REG_OVERFLOW)
    case.quiet()
    case.read(T.REG_OVERFLOW)
    return case


def case_clear_reset_dac():
    case = Case("clear_reset_dac", 115, accounted=True)

    # drops counted, then a converter reset with a read-back waiting in the
    # status FIFO and an OVERFLOW read still in the ingest FIFO
    case.overfill()
    case.status_left()
    case.hold_status(FILL_HOLD_MAC)
    case.read(T.REG_CH0_GAIN)
    case.parsed()
    cut_read(case)
    case.reset_dac(24)

    # read as the first word after the reset, then drops that two reads
    # back to back take and clear
    case.read(T.REG_OVERFLOW)
    case.status_left()
    case.overfill()
    case.status_left()
    case.read(T.REG_OVERFLOW)
    case.read(T.REG_OVERFLOW)
    case.quiet()
    return case


# ---------------------------------------------------------------------------
# REVISION register
# ---------------------------------------------------------------------------

def revision_reads(case, *addresses):
    """REVISION read back to back before and after each of the addresses."""
    case.read(T.REG_REVISION)
    for address in addresses:
        case.read(address)
        case.read(T.REG_REVISION)


def case_revision():
    case = Case("revision", 116, accounted=True)

    # first word after the power-up reset, then beside OVERFLOW, SLOTS and
    # the unknown 0x26
    revision_reads(case, T.REG_OVERFLOW, T.REG_SLOTS, 0x26)

    # writes to REVISION, which neither change it nor arm a cutover
    case.quiet()
    for data in REVISION_WRITES:
        case.write(T.REG_REVISION, data)
        case.read(T.REG_REVISION)
    case.read(T.REG_STATE)
    case.read(T.REG_CH0_GAIN)

    # every neighbouring address
    case.quiet()
    revision_reads(case, *REVISION_NEIGHBOURS)

    # reads among frames that play back to back
    case.write(T.REG_CH0_FREQ, 0x00700000)
    plan = [(800 + index, [QAM16, QPSK, QAM64][index % 3], case.random_symbols(320, 400)) for index in range(5)]
    for seq, modulation, symbols in plan[:3]:
        case.frame(seq, modulation, symbols)
    case.strobe_alone()
    between = [(T.REG_LAST_SEQ,), (T.REG_OVERFLOW, T.REG_CH0_GAIN), (T.REG_STATE,), (0x26, T.REG_CH0_FREQ)]
    for index in range(1, len(plan)):
        case.strobe_after(plan[index - 1][0])
        if index + 2 < len(plan):
            case.frame(*plan[index + 2])
        case.place(lambda trial, addresses=between[index - 1]: revision_reads(trial, *addresses))
    case.quiet()

    # MAC reset while a frame plays, and a read as the first word after it
    long_seq = plan[-1][0] + 1
    case.frame(long_seq, QAM64, 1500)
    case.strobe_alone()
    case.wait_for(started(long_seq))
    case.status_left()
    case.reset_mac(8)
    revision_reads(case, T.REG_OVERFLOW)
    case.quiet()

    # REVISION read-backs through a full status FIFO. The bench matches a
    # received word with the first entry that may pass and equals it, so a
    # REVISION read right after them would be taken for one of the lost
    # ones. OVERFLOW is read first for that reason.
    case.hold_status(FILL_HOLD_MAC)
    for _ in range(FILL_READS):
        case.read(T.REG_REVISION)
    case.parsed()
    case.status_left()
    case.read(T.REG_OVERFLOW)
    revision_reads(case, T.REG_OVERFLOW)

    # a count of drops that a read of REVISION leaves standing for the
    # OVERFLOW read after it
    case.overfill()
    case.status_left()
    revision_reads(case, T.REG_OVERFLOW, T.REG_OVERFLOW)

    # converter reset with a count of drops standing, and a read as the
    # first word after it
    case.overfill()
    case.status_left()
    case.quiet()
    case.reset_dac(24)
    revision_reads(case, T.REG_OVERFLOW, T.REG_SLOTS)
    case.quiet()
    return case


# ---------------------------------------------------------------------------
# Long frames in the four-bank derivative's bank 1
# ---------------------------------------------------------------------------

# Slots 2 and 3 share bank 1, and only a frame of more than 128 words
# reaches row bit 6 there. Two short frames take slots 0 and 1 first, since
# a frame takes the lowest free slot, and SLOTS reads 0x0F to show it.
LEAD_FRAME_SYMBOLS = 320
LONG_FRAME_SYMBOLS = [1500, 2550, 1800]


def case_long_frames():
    case = Case("long_frames", 117)
    case.write(T.REG_CH0_FREQ, 0x00340000)
    case.write(T.REG_CH0_GAIN, 1300)

    # slots 0 to 3 filled before any strobe, the long frames in slots 2 and 3
    case.frame(900, QPSK, LEAD_FRAME_SYMBOLS)
    case.frame(901, QAM16, LEAD_FRAME_SYMBOLS)
    case.frame(902, QAM64, LONG_FRAME_SYMBOLS[0])
    case.frame(903, QAM64, LONG_FRAME_SYMBOLS[1])
    case.wait_for(all_ready())
    case.place(lambda trial: trial.read(T.REG_SLOTS))
    case.strobe_alone()
    for seq in (900, 901, 902):
        case.strobe_after(seq)

    # Slots 0 to 2 are free once 903 plays from slot 3, so 906 takes slot 2
    # behind 904 and 905 and is written beside the reads of slot 3. SLOTS is
    # not read here, since the model frees slot 3 anywhere from its last
    # word's read to the frame's end.
    case.wait_for(started(903))
    case.frame(904, QPSK, LEAD_FRAME_SYMBOLS)
    case.frame(905, QAM16, LEAD_FRAME_SYMBOLS)
    case.frame(906, QAM64, LONG_FRAME_SYMBOLS[2])
    for seq in (903, 904, 905):
        case.strobe_after(seq)
    case.quiet()
    case.read(T.REG_LAST_SEQ)
    case.read(T.REG_SLOTS)
    return case


CASES = [case_workload, case_modulation, case_cutover, case_wrap, case_arming, case_reset_mac,
         case_reset_dac, case_maxframe, case_backpressure, case_advance, case_timeline,
         case_clear_link, case_clear_same_cycle, case_clear_reset_mac, case_clear_reset_dac, case_revision,
         case_long_frames]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def file_text(file_name, lines, command):
    banner = "// %s : generated by %s, do not edit" % (file_name, command)
    return "\n".join([banner] + lines) + "\n"


def read_program(path):
    """Steps of a NAME.stim.hex, without its END."""
    steps = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        step = T.Step(T.Op(int(line[0:2], 16)), int(line[4:], 16), int(line[2:4], 16))
        if step.op == T.Op.END:
            return steps
        steps.append(step)
    raise CaseError("%s has no END" % path)


# Entry flags of an accounted NAME.sts.hex, by fate and by how the value of an
# OVERFLOW read-back is known: exactly, from the drops since the read before
# (counted), or not at all where a race moves drops between two reads (raced)
ACCOUNT_FLAGS = {
    ("passes", "exact"): 0x1, ("passes", "counted"): 0x5, ("passes", "raced"): 0x6,
    ("maybe", "exact"): 0x3, ("maybe", "counted"): 0x7,
    ("dropped", "exact"): 0x9, ("dropped", "counted"): 0xA, ("dropped", "raced"): 0xF,
    ("cleared", "exact"): 0xB, ("cleared", "counted"): 0xC,
    ("count", "exact"): 0xD, ("count", "counted"): 0xE,
}
ACCOUNTED_FORM = 0x4


def account_lines(case, accounts):
    lines, raced = [], False
    for entry in accounts:
        if entry.value_known:
            known = "exact"
        elif entry.racing:
            known = "raced"
        else:
            known = "raced" if raced else "counted"
        if entry.fate == T.COUNT:
            raced = False
        elif T.is_overflow_readback(entry.word):
            raced = known == "raced"
        fate = entry.fate if entry.certain else "maybe"
        if (fate, known) not in ACCOUNT_FLAGS:
            raise CaseError("%s: status word %08X is %s with a %s value" % (case.name, entry.word, fate, known))
        lines.append("%09X" % ((ACCOUNT_FLAGS[fate, known] << 32) | entry.word))
    return ["%09X" % ((ACCOUNTED_FORM << 32) | len(lines))] + lines


def case_files(case, fd_taps, name, command):
    program = case.steps + [T.Step(T.Op.END)]
    result = T.expected(program, CHECK_READINGS, case.seed + 7, case.accounted, corner=True)
    files = {"%s.stim.hex" % name: [step.hex() for step in program]}
    for chain_index in (0, 1):
        words = T.chain_words(result.runs, chain_index, fd_taps)
        files["%s.tx%d.hex" % (name, chain_index)] = ["%08X" % len(words)] + ["%08X" % word for word in words]

    # A held status link is checked by its word count alone, or word by word
    # with the fate of each.
    if case.accounted:
        status = account_lines(case, result.accounts)
    elif result.overflow_mode:
        status = ["%09X" % ((0x8 << 32) | result.generated)]
    else:
        status = ["%09X" % len(result.status)] + ["%09X" % ((0x1 << 32) | word) for word in result.status]
    files["%s.sts.hex" % name] = status
    return {file_name: file_text(file_name, lines, command) for file_name, lines in files.items()}, result


def summary(name, case, result, fd_taps):
    late = T.simulate(case.steps + [T.Step(T.Op.END)], T.Timing("late"), case.accounted)
    ends = [late.last_status_leave, late.last_event] + [output_end(entry) for entry in late.starts]
    samples = [len(T.chain_words(result.runs, index, fd_taps)) for index in (0, 1)]
    status = "overflow, %d generated" % result.generated if result.overflow_mode else "%d words" % len(result.status)
    if case.accounted:
        dropped = sum(1 for entry in result.accounts if entry.fate == T.DROPPED and entry.certain)
        status = "accounted, %d words, %d dropped" % (len(result.status), dropped)
    return "%-13s %4d steps  %6.0f clk_dac cycles  tx0 %6d  tx1 %6d  status %s" % (
        name, len(case.steps) + 1, max(ends) + 2000, samples[0], samples[1], status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fd-taps", type=int, default=chain.FD_TAPS_DEFAULT)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    parser.add_argument("--grade", choices=sorted(grades.PERIOD_NS),
                        help="write NAME_GRADE.* for the speed grade's clk_dac periods")
    parser.add_argument("--derivative", choices=sorted(DERIVATIVE_REVISION),
                        help="write NAME_DERIVATIVE.* of the cases that read the derivative's REVISION")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    if arguments.grade and arguments.derivative:
        parser.error("--grade and --derivative exclude each other")

    command = "tests/cases/generate.py"
    if arguments.grade:
        T.PERIOD_NS = grades.PERIOD_NS[arguments.grade]
        Case.corner = True
        Case.grade = arguments.grade
    if arguments.derivative:
        T.REVISION = DERIVATIVE_REVISION[arguments.derivative]

    differences = []
    for build in CASES:
        name = build.__name__[len("case_"):]
        if arguments.cases and name not in arguments.cases:
            continue
        if arguments.derivative and name not in DERIVATIVE_CASES:
            continue
        if not arguments.derivative and name in DERIVATIVE_ONLY:
            continue
        case = build()

        # locked program of the grade, checked over its envelope and never written
        locked = arguments.grade is not None and name in grades.LOCKED_CASES
        if locked:
            case.steps = read_program(arguments.out / ("%s.stim.hex" % name))
            files, result = case_files(case, arguments.fd_taps, name, command)
            label = name + " (locked)"
        elif arguments.grade:
            label = "%s_%s" % (name, arguments.grade)
            files, result = case_files(case, arguments.fd_taps, label, "%s --grade %s" % (command, arguments.grade))
        elif arguments.derivative:
            label = "%s_%s" % (name, arguments.derivative)
            files, result = case_files(case, arguments.fd_taps, label,
                                       "%s --derivative %s" % (command, arguments.derivative))
        else:
            label = name
            files, result = case_files(case, arguments.fd_taps, name, command)

        for file_name, text in files.items():
            path = arguments.out / file_name
            if not (arguments.check or locked):
                path.write_text(text)
            elif not path.exists() or path.read_text() != text:
                differences.append(file_name)
        print(summary(label, case, result, arguments.fd_taps))

    if differences:
        sys.exit("differs from its generator: %s" % " ".join(differences))


if __name__ == "__main__":
    main()
