# ---------------------------------------------------------------------------
# timeline.py : frame timeline, registers, status words and resets
# ---------------------------------------------------------------------------

import heapq
import itertools
import math
from dataclasses import dataclass, field
from enum import IntEnum

import numpy as np

import chain

# ---------------------------------------------------------------------------
# Stimulus program
# ---------------------------------------------------------------------------


class Op(IntEnum):
    END         = 0x00
    WORD        = 0x01
    WAIT_MAC    = 0x02
    STROBE      = 0x03
    RESET_DAC   = 0x04
    RESET_MAC   = 0x05
    STATUS_HOLD = 0x06
    WAIT_DAC    = 0x07
    MARK        = 0x08
    TEST_MODE   = 0x09


MARK_OPEN  = 1
MARK_CLOSE = 2

# Aux of a WORD step whose OVERFLOW read may meet a drop within the guard.
# The bench ignores it, and the model then leaves the read-back's value open.
WORD_RACING = 1


@dataclass(frozen=True)
class Step:
    op: Op
    data: int = 0
    aux: int = 0

    def hex(self):
        return "%02X%02X%016X" % (self.op, self.aux, self.data)


# ---------------------------------------------------------------------------
# Ingest packets
# ---------------------------------------------------------------------------

TYPE_FRAME = 0x1
TYPE_WRITE = 0x2
TYPE_READ  = 0x3

MIN_SYMBOLS = 32


@dataclass(frozen=True)
class FrameHeader:
    seq: int
    length: int
    offset: int
    modulation: int
    symbols: int
    spare: int = 0

    @classmethod
    def parse(cls, word):
        return cls(seq=(word >> 50) & 0x3FF,
                   length=(word >> 42) & 0xFF,
                   offset=(word >> 35) & 0x7F,
                   modulation=(word >> 33) & 0x3,
                   symbols=(word >> 20) & 0x1FFF,
                   spare=word & 0xFFFFF)

    def word(self):
        return ((TYPE_FRAME << 60) | (self.seq << 50) | (self.length << 42) | (self.offset << 35)
                | (self.modulation << 33) | (self.symbols << 20) | self.spare)

    def is_bad(self):
        if self.length == 0 or self.modulation == 3 or self.symbols < MIN_SYMBOLS:
            return True
        return self.symbols > self.length * chain.MODULATIONS[self.modulation].per_word


def write_word(address, data, spare=0):
    return (TYPE_WRITE << 60) | (address << 48) | (spare << 32) | (data & 0xFFFFFFFF)


def read_word(address, spare=0):
    return (TYPE_READ << 60) | (address << 48) | spare


def ignored_write(words):
    """A register write that the block ignores, which may be lost or taken alike."""
    return len(words) == 1 and words[0] >> 60 == TYPE_WRITE and (words[0] >> 48) & 0xFF not in WRITABLE


def packet_words(header):
    """Words of the packet that this header opens, the header included."""
    if header >> 60 == TYPE_FRAME:
        return 1 + FrameHeader.parse(header).length
    return 1


# ---------------------------------------------------------------------------
# Status words
# ---------------------------------------------------------------------------

KIND_READBACK = 0x1
KIND_EVENT    = 0x2

EVENT_LATE         = 0x1
EVENT_DUPLICATE    = 0x2
EVENT_BAD_HEADER   = 0x3
EVENT_UNKNOWN      = 0x4
EVENT_ARMED        = 0x5
EVENT_REFUSED      = 0x6
EVENT_CUTOVER      = 0x7
EVENT_NO_FRAME     = 0x8
EVENT_OVERRUN      = 0x9
EVENT_GAP          = 0xA
EVENT_ABORTED      = 0xB
EVENT_STARTED      = 0xC


def event_word(code, detail=0, argument=0):
    return (KIND_EVENT << 28) | (code << 24) | ((detail & 0xFF) << 16) | (argument & 0xFFFF)


def readback_word(address, value):
    return (KIND_READBACK << 28) | (address << 16) | (value & 0xFFFF)


# ---------------------------------------------------------------------------
# Register file
# ---------------------------------------------------------------------------

REG_CH0_FREQ      = 0x00
REG_CH0_FREQ_HIGH = 0x01
REG_CH0_ADVANCE   = 0x02
REG_CH0_GAIN      = 0x03
REG_CH1_FREQ      = 0x10
REG_CH1_FREQ_HIGH = 0x11
REG_CH1_ADVANCE   = 0x12
REG_CH1_GAIN      = 0x13
REG_CUTOVER       = 0x20
REG_STATE         = 0x21
REG_LAST_SEQ      = 0x22
REG_OVERFLOW      = 0x23
REG_SLOTS         = 0x24
REG_REVISION      = 0x25

OVERFLOW_MAX = 0xFFFF

# Major release in bits 15:8, minor in 7:0
REVISION = 0x0106

WRITABLE = {REG_CH0_FREQ, REG_CH0_ADVANCE, REG_CH0_GAIN, REG_CH1_FREQ, REG_CH1_ADVANCE, REG_CH1_GAIN,
            REG_CUTOVER}


class ChainRegisters:
    """Frequency, advance and gain of the two chains, and the CUTOVER value."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.frequency = [0, 0]
        self.advance = [0, 0]
        self.gain = [chain.UNITY_GAIN, chain.UNITY_GAIN]
        self.cutover = 0

    def write(self, address, data):
        index, offset = address >> 4, address & 0xF
        if index > 1:
            return
        if offset == 0x0:
            self.frequency[index] = data & 0xFFFFFFFF
        elif offset == 0x2:
            self.advance[index] = data & 0x3FFF
        elif offset == 0x3:
            self.gain[index] = data & 0xFFF

    def read(self, address):
        index, offset = address >> 4, address & 0xF
        if index > 1:
            return 0
        values = {0x0: self.frequency[index] & 0xFFFF,
                  0x1: self.frequency[index] >> 16,
                  0x2: self.advance[index],
                  0x3: self.gain[index]}
        return values.get(offset, 0)


# ---------------------------------------------------------------------------
# Sequence order
# ---------------------------------------------------------------------------

SEQ_MODULO = 1024
MAP_ENTRIES = 64
SLOT_COUNT = 8


def distance(number, origin):
    return (number - origin) % SEQ_MODULO


def is_before(number, reference):
    return distance(number, reference) >= SEQ_MODULO // 2


def is_after(number, reference):
    return 0 < distance(number, reference) < SEQ_MODULO // 2


# ---------------------------------------------------------------------------
# Timing envelope
# ---------------------------------------------------------------------------

# All times are in clk_dac cycles. Each range is (early, late): the timing
# that the specification leaves open, or that depends on the testbench, lies
# between the two.
PERIOD_NS          = (1.0, 0.888889)
WORD_EXTRA_MAC     = (0, 2)
INGEST_DEPTH       = (32, 8)
INGEST_RETURN_MAC  = (1, 4)
WORD_SYNC          = (4, 20)
PACKET_OVERHEAD    = (0, 16)
PARSE_DELAY        = (4, 20)
READY_DELAY        = (4, 24)
STROBE_SYNC        = (8, 12)
DAC_READY          = (8, 64)
DAC_PARSER         = (44, 64)
MAC_READY_MAC      = (2, 6)
STATUS_SYNC_MAC    = (2, 4)
STATUS_DEPTH       = (18, 16)
ABORT_REPORT       = (0, 48)
DRAIN_SLACK        = (0, 16)
LATENCY            = (20, 120)

QTR = 4

SCAN_PERIOD_NS = 10.0

# Margins the generator must keep in every reading of the timing
GUARD              = 24
SILENCE_QTR        = 300
STROBE_BEFORE_END  = 40 * QTR
STROBE_SPACING_MAC = 8
LAUNCH_BASE        = 24
DRAIN_QTR          = 64
OUTPUT_TAIL        = 70 + 64 + LATENCY[1]


class TimingError(Exception):
    """The expected outcome would depend on timing that the model cannot know."""


class Timing:
    """One reading of the open timing: early, late, corner, vertex or uniform."""

    def __init__(self, mode, seed=0):
        self.mode = mode
        self.rng = np.random.default_rng(seed)

        # The corner reading is the early one at the shortest clk_dac period,
        # where the testbench sends fastest in clk_mac cycles and a status
        # hold, which is counted in clk_mac cycles, lasts longest in clk_dac
        # cycles. The other readings pick the period with the rest, so they
        # seldom pair it with a fast link over a whole program.
        self.period = PERIOD_NS[1] if mode == "corner" else self.pick(*PERIOD_NS)
        self.mac = 2.0 / self.period
        self.mac_phase = self.pick(0.0, 0.99 * self.mac)
        self.ingest_depth = int(round(self.pick(*INGEST_DEPTH)))
        self.status_depth = int(round(self.pick(*STATUS_DEPTH)))

    def pick(self, early, late):
        if self.mode in ("early", "corner"):
            return early
        if self.mode == "late":
            return late
        if self.mode == "vertex":
            return early if self.rng.random() < 0.5 else late
        return early + (late - early) * self.rng.random()

    def pick_int(self, early, late):
        return int(round(self.pick(early, late)))


def timings(count, seed=1, corner=False):
    """Early, late, then vertex and uniform readings in turn, and the corner reading beyond count."""
    readings = [Timing("early"), Timing("late")]
    for index in range(count - 2):
        readings.append(Timing("vertex" if index % 2 == 0 else "uniform", seed * 1000 + index))
    if corner:
        readings.append(Timing("corner"))
    return readings


# ---------------------------------------------------------------------------
# Link side
# ---------------------------------------------------------------------------

@dataclass
class Packet:
    index: int
    words: list
    transfers: list = field(default_factory=list)
    consumed: list = field(default_factory=list)
    expected_words: int = 0
    discarded: bool = False
    racing: bool = False

    @property
    def header(self):
        return self.words[0]

    @property
    def kind(self):
        return self.header >> 60

    def complete_at_link(self):
        return len(self.words) == self.expected_words

    def reached_converter(self):
        return (self.complete_at_link() and not self.discarded
                and all(time is not None for time in self.consumed))


@dataclass
class Reset:
    kind: str
    assert_time: float
    release_time: float
    cut_packet: object


@dataclass
class LinkTrace:
    packets: list
    strobes: list
    resets: list
    holds: list
    marks: list
    end_time: float


class LinkSide:
    """The testbench running the program, and the ingest FIFO up to the parser."""

    def __init__(self, timing):
        self.timing = timing
        self.mac = timing.mac
        self.now = timing.mac_phase
        self.link_ready_from = self.now
        self.parser_ready_from = 0.0
        self.return_delay = timing.pick(*INGEST_RETURN_MAC) * self.mac
        self.fifo = []
        self.last_consumed = -1e9
        self.current = None
        self.discard_words = 0
        self.trace = LinkTrace([], [], [], [], [], 0.0)

    def next_edge(self, time):
        return self.now + math.ceil((time - self.now) / self.mac) * self.mac

    def fifo_occupancy(self, time):
        while self.fifo and self.fifo[0][1] + self.return_delay <= time:
            self.fifo.pop(0)
        return sum(1 for sent, _ in self.fifo if sent < time)

    def clear_fifo(self, time):
        for packet in self.trace.packets:
            for position, taken in enumerate(packet.consumed):
                if taken is not None and taken > time:
                    packet.consumed[position] = None
        self.fifo.clear()

    def cut_packet(self):
        if self.current is not None and not self.current.complete_at_link():
            return self.current
        return None

    def word(self, data, aux=0):
        timing = self.timing
        discarding = self.discard_words > 0
        transfer = self.now + self.mac
        while transfer < self.link_ready_from or (
                not discarding and self.fifo_occupancy(transfer) >= timing.ingest_depth):
            transfer += self.mac

        # packet boundaries as the MAC side counts them
        packet = self.current
        if packet is None or packet.complete_at_link():
            packet = Packet(index=len(self.trace.packets), words=[], expected_words=packet_words(data),
                            racing=bool(aux & WORD_RACING))
            self.trace.packets.append(packet)
            self.current = packet
        packet.words.append(data)
        packet.transfers.append(transfer)

        if discarding:
            self.discard_words -= 1
            packet.discarded = True
            packet.consumed.append(None)
        else:
            earliest = self.last_consumed + QTR
            if len(packet.words) == 1:
                earliest += timing.pick(*PACKET_OVERHEAD)
            taken = max(transfer + timing.pick(*WORD_SYNC), earliest, self.parser_ready_from)
            self.last_consumed = taken
            self.fifo.append((transfer, taken))
            packet.consumed.append(taken)
        self.now = transfer + timing.pick_int(*WORD_EXTRA_MAC) * self.mac

    def strobe(self):
        capture = self.now + self.mac
        self.trace.strobes.append((capture, capture + self.timing.pick(*STROBE_SYNC)))
        self.now = capture + self.timing.pick_int(0, 1) * self.mac

    def reset_dac(self, cycles):
        assert_time = self.now + 0.5 * self.mac
        release = assert_time + cycles
        cut = self.cut_packet()
        self.clear_fifo(assert_time)

        # The MAC side keeps counting the cut packet and drops its rest.
        if cut is not None:
            self.discard_words = cut.expected_words - len(cut.words)
        self.trace.resets.append(Reset("dac", assert_time, release, cut))
        self.link_ready_from = release + self.timing.pick(*DAC_READY)
        self.parser_ready_from = release + self.timing.pick(*DAC_PARSER)
        self.last_consumed = self.parser_ready_from - QTR
        self.now = self.next_edge(release)

    def reset_mac(self, cycles):
        assert_time = self.now + 0.5 * self.mac
        release = assert_time + cycles * self.mac
        cut = self.cut_packet()
        self.clear_fifo(assert_time)
        if cut is not None:
            cut.expected_words = len(cut.words)
            cut.discarded = True
        self.current = None
        self.discard_words = 0
        self.trace.resets.append(Reset("mac", assert_time, release, cut))
        self.link_ready_from = release + self.timing.pick(*MAC_READY_MAC) * self.mac
        self.now = self.next_edge(release)

    def test_mode(self, cycles):
        # Every register then runs on scan_clk, and the bench ends any status
        # hold, so the waiting status words leave in this time.
        self.trace.holds = [(start, min(end, self.now)) for start, end in self.trace.holds]
        self.now = self.next_edge(self.now + cycles * SCAN_PERIOD_NS / self.timing.period)

    def run(self, program):
        for step in program:
            if step.op == Op.END:
                break
            if step.op == Op.WORD:
                self.word(step.data, step.aux)
            elif step.op == Op.WAIT_MAC:
                self.now += step.data * self.mac
            elif step.op == Op.WAIT_DAC:
                self.now = self.next_edge(self.now + step.data)
            elif step.op == Op.STROBE:
                self.strobe()
            elif step.op == Op.RESET_DAC:
                self.reset_dac(step.data)
            elif step.op == Op.RESET_MAC:
                self.reset_mac(step.data)
            elif step.op == Op.STATUS_HOLD:
                self.trace.holds.append((self.now, self.now + step.data * self.mac))
            elif step.op == Op.MARK:
                self.trace.marks.append((self.now, step.aux, step.data))
            elif step.op == Op.TEST_MODE:
                self.test_mode(step.data)
        self.trace.end_time = self.now
        return self.trace


# ---------------------------------------------------------------------------
# Converter side
# ---------------------------------------------------------------------------

@dataclass
class Frame:
    packet: object
    header: FrameHeader
    ready_time: float
    chain: int = 0
    slot: int = 0
    state: str = "filling"
    gain: int = 0
    frequency: int = 0
    advance: int = 0
    start: float = 0.0

    @property
    def seq(self):
        return self.header.seq

    @property
    def payload(self):
        return tuple(self.packet.words[1:])


@dataclass(frozen=True)
class PlayedFrame:
    """One frame as the chains play it: its run, chain and exact start symbol."""
    seq: int
    chain: int
    start: int
    modulation: int
    symbols: int
    payload: tuple
    gain: int
    frequency: int
    advance: int

    def chain_frame(self):
        return chain.ChainFrame(self.start, self.modulation, self.symbols, self.payload,
                                self.gain, self.frequency, self.advance)


@dataclass
class StatusRecord:
    time: float
    word: int
    source: str
    leave: float = 0.0
    dropped: bool = False
    cleared: bool = False
    racing: bool = False


@dataclass
class Outcome:
    status: list
    generated: int
    dropped: int
    runs: list
    starts: list
    ready: dict
    end_time: float
    last_status_leave: float
    last_event: float
    last_link_event: float
    accounts: list


class Converter:
    """Timeline, slots, maps, registers and status FIFO in one timing reading."""

    def __init__(self, trace, timing):
        self.trace = trace
        self.timing = timing
        self.queue = []
        self.order = itertools.count()
        self.records = []
        self.retained = []
        self.config_writes = []
        self.schedules = []
        self.dac_resets = []
        self.count_resets = []
        self.reads = []
        self.racing_reads = set()
        self.changes = {REG_STATE: [], REG_LAST_SEQ: [], REG_SLOTS: [], REG_OVERFLOW: []}
        self.runs = []
        self.run_spans = []
        self.starts = []
        self.ready_times = {}
        self.pending_ready = {}
        self.handled = {}
        self.frames = {}
        self.epoch = 0
        self.last_event = 0.0
        self.last_link_event = 0.0
        self.registers = ChainRegisters()
        self.reset_state()

    # -----------------------------------------------------------------------
    # State
    # -----------------------------------------------------------------------

    def reset_state(self):
        self.epoch += 1
        self.last = None
        self.newest = None
        self.serving = 0
        self.armed = False
        self.maps = [{}, {}]
        self.slots = [None] * SLOT_COUNT
        self.scheduled = None
        self.previous = None
        self.previous_strobe = None
        self.clocks = [True, False]
        self.drain_token = [0, 0]
        self.chain_end = [None, None]
        self.overflow = 0
        self.run = None
        self.registers.reset()

    def push(self, time, handler, *arguments):
        heapq.heappush(self.queue, (time, next(self.order), self.epoch, handler, arguments))

    def change(self, address, time, source):
        self.changes[address].append((time, source))

    def state_word(self):
        return (self.serving << 4) | (int(self.armed) << 5) | int(self.clocks[0]) | (int(self.clocks[1]) << 1)

    def slots_word(self):
        return sum(1 << index for index, frame in enumerate(self.slots) if frame is not None)

    def read_register(self, address):
        if address == REG_CUTOVER:
            return self.registers.cutover
        if address == REG_STATE:
            return self.state_word()
        if address == REG_LAST_SEQ:
            return 0 if self.last is None else 0x400 | self.last
        if address == REG_OVERFLOW:
            return self.overflow
        if address == REG_SLOTS:
            return self.slots_word()
        if address == REG_REVISION:
            return REVISION
        return self.registers.read(address)

    # -----------------------------------------------------------------------
    # Status FIFO
    # -----------------------------------------------------------------------

    def emit(self, time, word, source):
        mac = self.timing.mac
        record = StatusRecord(time, word, source)
        held = [entry for entry in self.retained[-self.timing.status_depth:] if entry.leave > time]
        if len(held) >= self.timing.status_depth:
            record.dropped = True
            self.overflow = min(self.overflow + 1, OVERFLOW_MAX)
            self.change(REG_OVERFLOW, time, "status")
        else:
            leave = time + self.timing.pick(*STATUS_SYNC_MAC) * mac
            if self.retained:
                leave = max(leave, self.retained[-1].leave + mac)

            # The words ahead can push a word into a later hold, which it
            # then waits out with them.
            for start, end in sorted(self.trace.holds):
                if start <= leave < end:
                    leave = end + mac
            record.leave = leave
            self.retained.append(record)
        self.records.append(record)
        return record

    # -----------------------------------------------------------------------
    # Packets
    # -----------------------------------------------------------------------

    def header(self, time, packet):
        self.last_event = max(self.last_event, time)
        header = FrameHeader.parse(packet.header)
        if header.is_bad():
            self.emit(time, event_word(EVENT_BAD_HEADER, 0, header.seq), "link")
            return

        seq = header.seq
        frame = Frame(packet, header, ready_time=None)
        self.frames[packet.index] = frame

        # order against L
        if self.last is None:
            self.last = distance(seq, 1)
            self.change(REG_LAST_SEQ, time, "link")
        if not is_after(seq, self.last):
            frame.state = "dropped"
            self.emit(time, event_word(EVENT_LATE, 0, seq), "link")
            return

        # routing
        if not self.armed or is_before(seq, self.registers.cutover):
            frame.chain = self.serving
        else:
            frame.chain = 1 - self.serving
        if self.newest is None or is_after(seq, self.newest):
            self.newest = seq

        # duplicate
        held = any(slot is not None and slot.seq == seq for slot in self.slots)
        if seq % MAP_ENTRIES in self.maps[frame.chain] or held:
            frame.state = "dropped"
            self.emit(time, event_word(EVENT_DUPLICATE, frame.chain, seq), "link")
            return

        free = [index for index, slot in enumerate(self.slots) if slot is None]
        if not free:
            raise TimingError("frame %d finds every slot taken; the ingest stall is not modelled" % seq)
        frame.slot = free[0]
        self.slots[frame.slot] = frame
        self.change(REG_SLOTS, time, "link")

    def ready(self, time, packet):
        self.last_event = max(self.last_event, time)
        frame = self.frames.get(packet.index)
        if frame is None or frame.state != "filling":
            return
        frame.state = "ready"
        frame.ready_time = time
        self.maps[frame.chain][frame.seq % MAP_ENTRIES] = frame
        self.ready_times[frame.seq] = time

    def register_access(self, time, packet):
        self.last_event = max(self.last_event, time)
        address = (packet.header >> 48) & 0xFF
        if packet.kind == TYPE_WRITE:
            data = packet.header & 0xFFFFFFFF
            if address == REG_CUTOVER:
                self.arm(time, data & 0x3FF)
            else:
                self.registers.write(address, data)
                self.config_writes.append((time, address >> 4))
        elif packet.kind == TYPE_READ:
            value = self.read_register(address)
            self.reads.append((time, address, value))
            if packet.racing:
                self.racing_reads.add(time)

            # The read-back takes the count and clears it as it arises, so
            # its own drop, if the FIFO is full, counts toward the next read.
            if address == REG_OVERFLOW:
                self.overflow = 0
            record = self.emit(time, readback_word(address, value), "link")
            record.racing = packet.racing

            # Its own drop follows the clear, so it races no read.
            if record.dropped and address == REG_OVERFLOW:
                self.changes[REG_OVERFLOW][-1] = (time, "own")
        else:
            self.emit(time, event_word(EVENT_UNKNOWN, packet.kind, packet.header & 0xFFFF), "link")

    def arm(self, time, number):
        if self.armed or not (self.newest is None or is_after(number, self.newest)):
            self.emit(time, event_word(EVENT_REFUSED, 0, number), "link")
            return
        self.armed = True
        self.registers.cutover = number
        new_chain = 1 - self.serving
        self.clocks[new_chain] = True
        self.drain_token[new_chain] += 1
        self.change(REG_STATE, time, "link")
        self.emit(time, event_word(EVENT_ARMED, new_chain, number), "link")

    # -----------------------------------------------------------------------
    # Strobe, start and slots
    # -----------------------------------------------------------------------

    def strobe(self, time, capture):
        self.last_event = max(self.last_event, time)
        mac = self.timing.mac
        if self.previous_strobe is not None and capture - self.previous_strobe < STROBE_SPACING_MAC * mac:
            raise TimingError("strobes closer than %d clk_mac cycles" % STROBE_SPACING_MAC)
        self.previous_strobe = capture

        # overrun
        if self.scheduled is not None:
            if self.scheduled.start - time < GUARD:
                raise TimingError("strobe at %.0f races the start of frame %d" % (time, self.scheduled.seq))
            self.emit(time, event_word(EVENT_OVERRUN, 0, self.scheduled.seq), "timeline")
            return
        if self.previous is not None and time - self.previous[0] < GUARD:
            raise TimingError("strobe at %.0f races a frame start" % time)

        # oldest ready frame, the same whichever frames near the edge count
        chosen = self.select(time, include_near=False)
        if self.select(time, include_near=True) is not chosen:
            raise TimingError("strobe at %.0f races a descriptor write" % time)
        if chosen is None:
            self.emit(time, event_word(EVENT_NO_FRAME, 0, 0), "timeline")
            return

        skipped = distance(chosen.seq, self.last + 1)
        if skipped:
            self.emit(time, event_word(EVENT_GAP, min(skipped, 255), (self.last + 1) % SEQ_MODULO), "timeline")
        self.last = chosen.seq
        self.change(REG_LAST_SEQ, time, "timeline")
        self.schedules.append((time, chosen.chain))

        # parameters in force for the whole frame
        chosen.gain = self.registers.gain[chosen.chain]
        chosen.frequency = self.registers.frequency[chosen.chain]
        chosen.advance = self.registers.advance[chosen.chain]
        coarse, _, _ = chain.advance_parts(chosen.advance)
        launch = time + QTR * (chosen.header.offset + LAUNCH_BASE - coarse)

        back_to_back = False
        if self.previous is not None:
            previous_end = self.previous[0] + QTR * self.previous[1]
            if launch <= previous_end:
                if time > previous_end - STROBE_BEFORE_END or previous_end - launch < GUARD:
                    raise TimingError("strobe for frame %d too close to the end of the frame before" % chosen.seq)
                back_to_back = True
                launch = previous_end
            elif launch - previous_end < QTR * SILENCE_QTR:
                raise TimingError("frame %d starts %.0f cycles after the frame before, neither back to back "
                                  "nor after %d clk_qtr cycles of silence"
                                  % (chosen.seq, launch - previous_end, SILENCE_QTR))

        chosen.state = "scheduled"
        chosen.start = launch
        self.scheduled = chosen
        self.push(launch, self.frame_start, chosen, back_to_back)

    def select(self, time, include_near):
        """Oldest ready frame, counting or not the frames whose descriptor write is near the strobe."""
        candidates = [frame for entries in self.maps for frame in entries.values()
                      if include_near or frame.ready_time < time - GUARD]
        if include_near:
            candidates += [frame for frame in self.frames.values()
                           if frame.state == "filling"
                           and self.pending_ready.get(frame.packet.index, float("inf")) < time + GUARD]
        if not candidates:
            return None
        return min(candidates, key=lambda frame: distance(frame.seq, self.last + 1))

    def frame_start(self, time, frame, back_to_back):
        self.last_event = max(self.last_event, time)
        del self.maps[frame.chain][frame.seq % MAP_ENTRIES]
        frame.state = "reading"
        self.scheduled = None
        self.emit(time, event_word(EVENT_STARTED, frame.chain, frame.seq), "timeline")

        # cutover completion
        if self.armed and frame.chain != self.serving:
            old = self.serving
            self.serving = frame.chain
            self.armed = False
            self.change(REG_STATE, time, "timeline")
            self.emit(time, event_word(EVENT_CUTOVER, frame.chain, self.registers.cutover), "timeline")
            last_symbol = time if self.chain_end[old] is None else max(time, self.chain_end[old])
            self.drain_token[old] += 1
            drain = last_symbol + QTR * DRAIN_QTR + self.timing.pick(*DRAIN_SLACK)
            self.push(drain, self.drain, old, self.drain_token[old])

        # slot freed after the last word is read
        length = frame.header.length
        earliest = time + QTR * (length + 1)
        latest = time + QTR * max(frame.header.symbols, length + 1) + 16
        self.push(self.timing.pick(earliest, latest), self.slot_free, frame)

        # runs of back-to-back frames
        end = time + QTR * frame.header.symbols
        if back_to_back and self.run is not None:
            last_played = self.run[-1]
            start_symbol = last_played.start + last_played.symbols
            self.run_spans[-1][1] = end
            self.run_spans[-1][2].add(frame.chain)
            self.run_spans[-1][3].setdefault(frame.chain, [time, end])[1] = end
        else:
            self.run = []
            self.runs.append(self.run)
            self.run_spans.append([time, end, {frame.chain}, {frame.chain: [time, end]}])
            start_symbol = 0
        header = frame.header
        self.run.append(PlayedFrame(frame.seq, frame.chain, start_symbol, header.modulation, header.symbols,
                                    frame.payload, frame.gain, frame.frequency, frame.advance))
        self.starts.append({"seq": frame.seq, "chain": frame.chain, "start": float(time),
                            "symbols": header.symbols, "advance": frame.advance})
        self.chain_end[frame.chain] = time + QTR * header.symbols
        self.previous = (time, header.symbols)

    def slot_free(self, time, frame):
        if self.slots[frame.slot] is frame:
            self.slots[frame.slot] = None
            self.change(REG_SLOTS, time, "timeline")

    def drain(self, time, chain_index, token):
        self.last_event = max(self.last_event, time)
        if token != self.drain_token[chain_index] or chain_index == self.serving:
            return
        self.clocks[chain_index] = False
        self.change(REG_STATE, time, "timeline")

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def check_quiet(self, reset, time):
        for record in self.records:
            if record.dropped or record.cleared or record.leave <= time - GUARD:
                continue
            if record.time < time - GUARD and record.leave > time + GUARD:
                record.cleared = True
                record.leave = time
                continue
            raise TimingError("%s reset at %.0f while status words are in flight" % (reset.kind, time))
        for capture, seen in self.trace.strobes:
            if capture < time and seen > time - GUARD:
                raise TimingError("%s reset at %.0f while a strobe is in flight" % (reset.kind, time))
        for packet in self.trace.packets:
            if packet is reset.cut_packet or not packet.complete_at_link() or packet.discarded:
                continue
            if ignored_write(packet.words):
                continue
            if None in packet.consumed:
                continue
            if packet.transfers[-1] < time and self.handled.get(packet.index, time) > time - GUARD:
                raise TimingError("%s reset at %.0f before packet %d is taken" % (reset.kind, time, packet.index))

    def dac_reset(self, time, reset):
        self.check_quiet(reset, time)
        self.dac_resets.append(time)
        self.count_resets.append((time, self.overflow))
        if self.scheduled is not None:
            raise TimingError("converter reset with frame %d scheduled" % self.scheduled.seq)
        for started in self.starts:
            coarse, _, _ = chain.advance_parts(started["advance"])
            end = started["start"] + QTR * (coarse + started["symbols"]) + OUTPUT_TAIL
            if end > time - GUARD:
                raise TimingError("converter reset at %.0f while frame %d still plays" % (time, started["seq"]))
        self.reset_state()
        self.change(REG_STATE, time, "reset")
        self.change(REG_LAST_SEQ, time, "reset")
        self.change(REG_SLOTS, time, "reset")
        self.change(REG_OVERFLOW, time, "reset")

    def mac_reset(self, time, reset):
        self.check_quiet(reset, time)
        cut = reset.cut_packet
        if cut is None or cut.kind != TYPE_FRAME:
            return
        frame = self.frames.get(cut.index)
        if frame is None:
            raise TimingError("MAC reset at %.0f before the cut frame's header is taken" % time)
        if frame.state != "filling":
            raise TimingError("MAC reset cuts frame %d, which is %s" % (frame.seq, frame.state))
        frame.state = "aborted"
        self.slots[frame.slot] = None
        self.change(REG_SLOTS, time, "reset")
        report = reset.release_time + self.timing.pick(*ABORT_REPORT)
        report = self.timing.pick(time, report)
        self.push(report, self.abort_report, frame.seq)

    def abort_report(self, time, seq):
        self.emit(time, event_word(EVENT_ABORTED, 0, seq), "reset")

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def schedule_link_events(self):
        """Packet events in program order, as the parser takes them."""
        timing = self.timing
        previous = -1e9

        def in_order(time):
            nonlocal previous
            previous = max(time, previous + 1)
            return previous

        for packet in self.trace.packets:
            if not packet.consumed or packet.consumed[0] is None:
                continue
            header_time = in_order(packet.consumed[0] + timing.pick(*PARSE_DELAY))
            complete = packet.reached_converter()
            if packet.kind != TYPE_FRAME:
                if complete:
                    self.push(header_time, self.link_event, packet, self.register_access, True, packet.consumed[0])
                continue

            # A bad header's event may come at its header or after its last word.
            if FrameHeader.parse(packet.header).is_bad():
                if complete:
                    last = packet.consumed[-1] + timing.pick(*READY_DELAY)
                    self.push(in_order(timing.pick(header_time, last)), self.link_event, packet, self.header, True,
                              packet.consumed[-1])
                continue

            self.push(header_time, self.link_event, packet, self.header, False, packet.consumed[0])
            if complete:
                ready_time = in_order(packet.consumed[-1] + timing.pick(*READY_DELAY))
                self.pending_ready[packet.index] = ready_time
                self.push(ready_time, self.link_event, packet, self.ready, True, packet.consumed[-1])

    def link_event(self, time, packet, handler, final, taken):
        self.last_link_event = max(self.last_link_event, time)
        if any(taken < reset_time <= time for reset_time in self.dac_resets):
            return
        if final:
            self.handled[packet.index] = time
        handler(time, packet)

    def run_all(self):
        self.schedule_link_events()
        for capture, seen in self.trace.strobes:
            self.push(seen, self.strobe, capture)
        for reset in self.trace.resets:
            self.push(reset.assert_time, self.dac_reset if reset.kind == "dac" else self.mac_reset, reset)

        while self.queue:
            time, _, epoch, handler, arguments = heapq.heappop(self.queue)
            converter_owned = handler in (self.frame_start, self.slot_free, self.drain, self.abort_report)
            if converter_owned and epoch != self.epoch:
                continue
            handler(time, *arguments)

    # -----------------------------------------------------------------------
    # Checks made after the run
    # -----------------------------------------------------------------------

    def check(self, overflow_mode, accounted=False):
        records = sorted(self.records, key=lambda record: record.time)
        if not overflow_mode or accounted:
            # Where words are dropped, only the order of the words that pass
            # matters, and a drop near an OVERFLOW read is a race below.
            passed = [record for record in records if not (accounted and (record.dropped or record.cleared))]
            for first, second in zip(passed, passed[1:]):
                if first.source != second.source and second.time - first.time < GUARD:
                    raise TimingError("status words %08X and %08X arise %.0f cycles apart"
                                      % (first.word, second.word, second.time - first.time))
            for time, address, value in self.reads:
                if time in self.racing_reads:
                    continue
                for changed, source in self.changes.get(address, []):
                    if source == "own" and changed == time:
                        continue
                    if source != "link" and abs(changed - time) < GUARD:
                        raise TimingError("read of register %02X at %.0f races a change at %.0f"
                                          % (address, time, changed))

        for scheduled, chain_index in self.schedules:
            for written, written_chain in self.config_writes:
                if written_chain == chain_index and abs(written - scheduled) < GUARD:
                    raise TimingError("register write at %.0f races the scheduling at %.0f" % (written, scheduled))

        # A word that arises while the link relinks after a MAC reset waits
        # in the merge queue. The accounted cases allow that for the read as
        # the first word after a reset, which cannot fill the queue.
        for reset in self.trace.resets:
            if accounted:
                recovery = 0
            elif reset.kind == "mac":
                recovery = 64 + GUARD
            else:
                recovery = GUARD
            for record in records:
                if (record.source != "reset"
                        and reset.assert_time - GUARD < record.time < reset.release_time + recovery):
                    raise TimingError("status word %08X arises during a %s reset" % (record.word, reset.kind))

        self.check_marks()

    def check_marks(self):
        opened = None
        for time, aux, data in self.trace.marks:
            if aux == MARK_OPEN and opened is None:
                opened = (time, data & 1)
            elif aux == MARK_CLOSE and opened is not None:
                self.check_window(opened[0], time, opened[1])
                opened = None
            else:
                raise TimingError("MARK %d out of order" % aux)

    def check_window(self, open_time, close_time, chain_index):
        """The chain must send without a gap from before the window opens until after it closes."""
        for _, _, _, chain_spans in self.run_spans:
            if chain_index not in chain_spans:
                continue
            first, end = chain_spans[chain_index]
            if first + LATENCY[1] + GUARD <= open_time and close_time + GUARD <= end:
                return
        raise TimingError("throughput window %.0f to %.0f is not inside one run of chain %d"
                          % (open_time, close_time, chain_index))


def simulate(program, timing, accounted=False):
    """Outcome of a stimulus program in one reading of the open timing."""
    trace = LinkSide(timing).run(program)
    converter = Converter(trace, timing)
    converter.run_all()
    dropped = sum(1 for record in converter.records if record.dropped)
    overflow_mode = dropped > 0
    converter.check(overflow_mode, accounted)
    records = sorted(converter.records, key=lambda record: record.time)
    if program and program[-1].op == Op.END:
        if dropped and not holds_status(program):
            raise TimingError("the status FIFO overflows without a status hold")
        if overflow_mode and not accounted:
            check_final_overflow_read(records)
    leaves = [record.leave for record in records if not (record.dropped or record.cleared)]
    return Outcome(status=[record.word for record in records],
                   generated=len(records),
                   dropped=dropped,
                   runs=[list(run) for run in converter.runs],
                   starts=converter.starts,
                   ready=converter.ready_times,
                   end_time=trace.end_time,
                   last_status_leave=max(leaves, default=0.0),
                   last_event=converter.last_event,
                   last_link_event=converter.last_link_event,
                   accounts=accounts(records, converter.count_resets, converter.overflow))


# ---------------------------------------------------------------------------
# Accounted status words
# ---------------------------------------------------------------------------

# Each status word as the bench accounts for it: the word, its fate, and
# whether it is an OVERFLOW read-back whose value a race leaves open. A
# converter reset and the end of the program add the count that stands then.
PASSES, DROPPED, CLEARED, COUNT = "passes", "dropped", "cleared", "count"


@dataclass(frozen=True)
class Account:
    word: int
    fate: str
    racing: bool = False


def is_overflow_readback(word):
    return word >> 16 == readback_word(REG_OVERFLOW, 0) >> 16


def accounts(records, count_resets, final_count):
    """The status words and the counts that converter resets clear, in order of time."""
    entries = []
    for record in records:
        fate = DROPPED if record.dropped else CLEARED if record.cleared else PASSES
        entries.append((record.time, 0, Account(record.word, fate, record.racing)))
    for time, count in count_resets:
        entries.append((time, 1, Account(count, COUNT)))
    entries.sort(key=lambda entry: entry[:2])
    return [entry[2] for entry in entries] + [Account(final_count, COUNT)]


def bags(entries):
    """Entries with each run of dropped words between two settled OVERFLOW reads in a fixed order.

    Such a run is only counted, so the order of its words, which the timing
    may change, does not matter. An OVERFLOW read-back outside any race
    keeps its place, since its clear splits the count.
    """
    result, run = [], []
    for entry in entries:
        if entry.fate == DROPPED and (entry.racing or not is_overflow_readback(entry.word)):
            run.append(entry)
            continue
        result += sorted(run, key=lambda item: (item.word & 0xFFFF0000 if item.racing else item.word, item.racing))
        run = []
        result.append(entry)
    return result + sorted(run, key=lambda item: (item.word & 0xFFFF0000 if item.racing else item.word, item.racing))


@dataclass(frozen=True)
class Accounted:
    word: int
    fate: str
    certain: bool
    value_known: bool
    racing: bool


def combine_accounts(outcomes):
    """One accounted list for every timing reading: a fate that differs is uncertain, and so is a value."""
    lists = [bags(outcome.accounts) for outcome in outcomes]
    if len({len(entries) for entries in lists}) != 1:
        raise TimingError("the number of status words differs between timing readings")
    combined = []
    for index, column in enumerate(zip(*lists)):
        first = column[0]
        counts = first.fate == COUNT
        keys = {None if counts else entry.word & 0xFFFF0000 if is_overflow_readback(entry.word) else entry.word
                for entry in column}
        if len(keys) != 1 or len({entry.fate == COUNT for entry in column}) != 1:
            raise TimingError("status word %d differs between timing readings" % index)
        fates = {entry.fate for entry in column}
        if len(fates) > 1 and fates != {PASSES, DROPPED}:
            raise TimingError("status word %08X is cleared in some timing readings only" % first.word)
        values = {entry.word for entry in column}
        value_known = len(values) == 1 and not any(entry.racing for entry in column)
        fate = first.fate if len(fates) == 1 else DROPPED
        racing = any(entry.racing for entry in column)
        combined.append(Accounted(first.word, fate, len(fates) == 1, value_known, racing))
    return combined


def holds_status(program):
    return any(step.op == Op.STATUS_HOLD for step in program)


def check_final_overflow_read(records):
    """The program ends on an OVERFLOW read that no later drop can change."""
    final = readback_word(REG_OVERFLOW, 0) & 0xFFFF0000
    reads = [record for record in records if record.word & 0xFFFF0000 == final]
    if not reads or reads[-1].dropped:
        raise TimingError("the status FIFO overflows but the final OVERFLOW read-back is lost")
    if any(record.dropped and record.time > reads[-1].time for record in records):
        raise TimingError("a status word is dropped after the final OVERFLOW read")


# ---------------------------------------------------------------------------
# Expected outcome over the timing envelope
# ---------------------------------------------------------------------------

@dataclass
class Expected:
    status: list
    overflow_mode: bool
    generated: int
    runs: list
    accounts: list = None


def expected(program, readings=32, seed=1, accounted=False, corner=False):
    """The outcome, required to be the same in every reading of the timing."""
    outcomes = [simulate(program, timing, accounted) for timing in timings(readings, seed, corner)]
    reference = outcomes[0]
    if accounted:
        for index, outcome in enumerate(outcomes[1:], start=1):
            if outcome.runs != reference.runs:
                raise TimingError("frame runs differ in timing reading %d" % index)
        return Expected(reference.status, True, reference.generated, reference.runs, combine_accounts(outcomes))
    overflow_mode = reference.dropped > 0
    for index, outcome in enumerate(outcomes[1:], start=1):
        if (outcome.dropped > 0) != overflow_mode:
            raise TimingError("the status FIFO overflows in some timing readings only")
        if outcome.generated != reference.generated:
            raise TimingError("status word count differs in timing reading %d" % index)
        if not overflow_mode and outcome.status != reference.status:
            raise TimingError("status words differ in timing reading %d" % index)
        if outcome.runs != reference.runs:
            raise TimingError("frame runs differ in timing reading %d" % index)
    return Expected(reference.status, overflow_mode, reference.generated, reference.runs)


def chain_words(runs, chain_index, fd_taps=chain.FD_TAPS_DEFAULT):
    """Every valid sample that one chain sends over the whole program, in order."""
    words = []
    for run in runs:
        frames = [played.chain_frame() for played in run if played.chain == chain_index]
        words.extend(chain.run_words(frames, fd_taps))
    return words
