--- a/model/timeline.py
+++ b/model/timeline.py
@@ -33,6 +33,10 @@
 MARK_OPEN  = 1
 MARK_CLOSE = 2
 
+# Aux of a WORD step whose OVERFLOW read may meet a drop within the guard.
+# The bench ignores it, and the model then leaves the read-back's value open.
+WORD_RACING = 1
+
 
 @dataclass(frozen=True)
 class Step:
@@ -150,6 +154,8 @@
 REG_OVERFLOW      = 0x23
 REG_SLOTS         = 0x24
 
+OVERFLOW_MAX = 0xFFFF
+
 WRITABLE = {REG_CH0_FREQ, REG_CH0_ADVANCE, REG_CH0_GAIN, REG_CH1_FREQ, REG_CH1_ADVANCE, REG_CH1_GAIN,
             REG_CUTOVER}
 
@@ -297,6 +303,7 @@
     consumed: list = field(default_factory=list)
     expected_words: int = 0
     discarded: bool = False
+    racing: bool = False
 
     @property
     def header(self):
@@ -368,7 +375,7 @@
             return self.current
         return None
 
-    def word(self, data):
+    def word(self, data, aux=0):
         timing = self.timing
         discarding = self.discard_words > 0
         transfer = self.now + self.mac
@@ -379,7 +386,8 @@
         # packet boundaries as the MAC side counts them
         packet = self.current
         if packet is None or packet.complete_at_link():
-            packet = Packet(index=len(self.trace.packets), words=[], expected_words=packet_words(data))
+            packet = Packet(index=len(self.trace.packets), words=[], expected_words=packet_words(data),
+                            racing=bool(aux & WORD_RACING))
             self.trace.packets.append(packet)
             self.current = packet
         packet.words.append(data)
@@ -444,7 +452,7 @@
             if step.op == Op.END:
                 break
             if step.op == Op.WORD:
-                self.word(step.data)
+                self.word(step.data, step.aux)
             elif step.op == Op.WAIT_MAC:
                 self.now += step.data * self.mac
             elif step.op == Op.WAIT_DAC:
@@ -516,6 +524,8 @@
     source: str
     leave: float = 0.0
     dropped: bool = False
+    cleared: bool = False
+    racing: bool = False
 
 
 @dataclass
@@ -530,6 +540,7 @@
     last_status_leave: float
     last_event: float
     last_link_event: float
+    accounts: list
 
 
 class Converter:
@@ -545,7 +556,9 @@
         self.config_writes = []
         self.schedules = []
         self.dac_resets = []
+        self.count_resets = []
         self.reads = []
+        self.racing_reads = set()
         self.changes = {REG_STATE: [], REG_LAST_SEQ: [], REG_SLOTS: [], REG_OVERFLOW: []}
         self.runs = []
         self.run_spans = []
@@ -602,7 +615,7 @@
         if address == REG_LAST_SEQ:
             return 0 if self.last is None else 0x400 | self.last
         if address == REG_OVERFLOW:
-            return min(self.overflow, 0xFFFF)
+            return self.overflow
         if address == REG_SLOTS:
             return self.slots_word()
         return self.registers.read(address)
@@ -617,7 +630,7 @@
         held = [entry for entry in self.retained[-self.timing.status_depth:] if entry.leave > time]
         if len(held) >= self.timing.status_depth:
             record.dropped = True
-            self.overflow += 1
+            self.overflow = min(self.overflow + 1, OVERFLOW_MAX)
             self.change(REG_OVERFLOW, time, "status")
         else:
             leave = time + self.timing.pick(*STATUS_SYNC_MAC) * mac
@@ -629,6 +642,7 @@
             record.leave = leave
             self.retained.append(record)
         self.records.append(record)
+        return record
 
     # -----------------------------------------------------------------------
     # Packets
@@ -699,7 +713,19 @@
         elif packet.kind == TYPE_READ:
             value = self.read_register(address)
             self.reads.append((time, address, value))
-            self.emit(time, readback_word(address, value), "link")
+            if packet.racing:
+                self.racing_reads.add(time)
+
+            # The read-back takes the count and clears it as it arises, so
+            # its own drop, if the FIFO is full, counts toward the next read.
+            if address == REG_OVERFLOW:
+                self.overflow = 0
+            record = self.emit(time, readback_word(address, value), "link")
+            record.racing = packet.racing
+
+            # Its own drop follows the clear, so it races no read.
+            if record.dropped and address == REG_OVERFLOW:
+                self.changes[REG_OVERFLOW][-1] = (time, "own")
         else:
             self.emit(time, event_word(EVENT_UNKNOWN, packet.kind, packet.header & 0xFFFF), "link")
 
@@ -851,8 +877,13 @@
 
     def check_quiet(self, reset, time):
         for record in self.records:
-            if not record.dropped and record.leave > time - GUARD:
-                raise TimingError("%s reset at %.0f while status words are in flight" % (reset.kind, time))
+            if record.dropped or record.cleared or record.leave <= time - GUARD:
+                continue
+            if record.time < time - GUARD and record.leave > time + GUARD:
+                record.cleared = True
+                record.leave = time
+                continue
+            raise TimingError("%s reset at %.0f while status words are in flight" % (reset.kind, time))
         for capture, seen in self.trace.strobes:
             if capture < time and seen > time - GUARD:
                 raise TimingError("%s reset at %.0f while a strobe is in flight" % (reset.kind, time))
@@ -861,12 +892,15 @@
                 continue
             if ignored_write(packet.words):
                 continue
+            if None in packet.consumed:
+                continue
             if packet.transfers[-1] < time and self.handled.get(packet.index, time) > time - GUARD:
                 raise TimingError("%s reset at %.0f before packet %d is taken" % (reset.kind, time, packet.index))
 
     def dac_reset(self, time, reset):
         self.check_quiet(reset, time)
         self.dac_resets.append(time)
+        self.count_resets.append((time, self.overflow))
         if self.scheduled is not None:
             raise TimingError("converter reset with frame %d scheduled" % self.scheduled.seq)
         for started in self.starts:
@@ -964,15 +998,22 @@
     # Checks made after the run
     # -----------------------------------------------------------------------
 
-    def check(self, overflow_mode):
+    def check(self, overflow_mode, accounted=False):
         records = sorted(self.records, key=lambda record: record.time)
-        if not overflow_mode:
-            for first, second in zip(records, records[1:]):
+        if not overflow_mode or accounted:
+            # Where words are dropped, only the order of the words that pass
+            # matters, and a drop near an OVERFLOW read is a race below.
+            passed = [record for record in records if not (accounted and (record.dropped or record.cleared))]
+            for first, second in zip(passed, passed[1:]):
                 if first.source != second.source and second.time - first.time < GUARD:
                     raise TimingError("status words %08X and %08X arise %.0f cycles apart"
                                       % (first.word, second.word, second.time - first.time))
             for time, address, value in self.reads:
+                if time in self.racing_reads:
+                    continue
                 for changed, source in self.changes.get(address, []):
+                    if source == "own" and changed == time:
+                        continue
                     if source != "link" and abs(changed - time) < GUARD:
                         raise TimingError("read of register %02X at %.0f races a change at %.0f"
                                           % (address, time, changed))
@@ -982,11 +1023,19 @@
                 if written_chain == chain_index and abs(written - scheduled) < GUARD:
                     raise TimingError("register write at %.0f races the scheduling at %.0f" % (written, scheduled))
 
+        # A word that arises while the link relinks after a MAC reset waits
+        # in the merge queue. The accounted cases allow that for the read as
+        # the first word after a reset, which cannot fill the queue.
         for reset in self.trace.resets:
+            if accounted:
+                recovery = 0
+            elif reset.kind == "mac":
+                recovery = 64 + GUARD
+            else:
+                recovery = GUARD
             for record in records:
-                recovery = 64 if reset.kind == "mac" else 0
                 if (record.source != "reset"
-                        and reset.assert_time - GUARD < record.time < reset.release_time + recovery + GUARD):
+                        and reset.assert_time - GUARD < record.time < reset.release_time + recovery):
                     raise TimingError("status word %08X arises during a %s reset" % (record.word, reset.kind))
 
         self.check_marks()
@@ -1014,21 +1063,21 @@
                           % (open_time, close_time, chain_index))
 
 
-def simulate(program, timing):
+def simulate(program, timing, accounted=False):
     """Outcome of a stimulus program in one reading of the open timing."""
     trace = LinkSide(timing).run(program)
     converter = Converter(trace, timing)
     converter.run_all()
     dropped = sum(1 for record in converter.records if record.dropped)
     overflow_mode = dropped > 0
-    converter.check(overflow_mode)
+    converter.check(overflow_mode, accounted)
     records = sorted(converter.records, key=lambda record: record.time)
     if program and program[-1].op == Op.END:
         if dropped and not holds_status(program):
             raise TimingError("the status FIFO overflows without a status hold")
-        if overflow_mode:
+        if overflow_mode and not accounted:
             check_final_overflow_read(records)
-    leaves = [record.leave for record in records if not record.dropped]
+    leaves = [record.leave for record in records if not (record.dropped or record.cleared)]
     return Outcome(status=[record.word for record in records],
                    generated=len(records),
                    dropped=dropped,
@@ -1038,7 +1087,92 @@
                    end_time=trace.end_time,
                    last_status_leave=max(leaves, default=0.0),
                    last_event=converter.last_event,
-                   last_link_event=converter.last_link_event)
+                   last_link_event=converter.last_link_event,
+                   accounts=accounts(records, converter.count_resets, converter.overflow))
+
+
+# ---------------------------------------------------------------------------
+# Accounted status words
+# ---------------------------------------------------------------------------
+
+# Each status word as the bench accounts for it: the word, its fate, and
+# whether it is an OVERFLOW read-back whose value a race leaves open. A
+# converter reset and the end of the program add the count that stands then.
+PASSES, DROPPED, CLEARED, COUNT = "passes", "dropped", "cleared", "count"
+
+
+@dataclass(frozen=True)
+class Account:
+    word: int
+    fate: str
+    racing: bool = False
+
+
+def is_overflow_readback(word):
+    return word >> 16 == readback_word(REG_OVERFLOW, 0) >> 16
+
+
+def accounts(records, count_resets, final_count):
+    """The status words and the counts that converter resets clear, in order of time."""
+    entries = []
+    for record in records:
+        fate = DROPPED if record.dropped else CLEARED if record.cleared else PASSES
+        entries.append((record.time, 0, Account(record.word, fate, record.racing)))
+    for time, count in count_resets:
+        entries.append((time, 1, Account(count, COUNT)))
+    entries.sort(key=lambda entry: entry[:2])
+    return [entry[2] for entry in entries] + [Account(final_count, COUNT)]
+
+
+def bags(entries):
+    """Entries with each run of dropped words between two settled OVERFLOW reads in a fixed order.
+
+    Such a run is only counted, so the order of its words, which the timing
+    may change, does not matter. An OVERFLOW read-back outside any race
+    keeps its place, since its clear splits the count.
+    """
+    result, run = [], []
+    for entry in entries:
+        if entry.fate == DROPPED and (entry.racing or not is_overflow_readback(entry.word)):
+            run.append(entry)
+            continue
+        result += sorted(run, key=lambda item: (item.word & 0xFFFF0000 if item.racing else item.word, item.racing))
+        run = []
+        result.append(entry)
+    return result + sorted(run, key=lambda item: (item.word & 0xFFFF0000 if item.racing else item.word, item.racing))
+
+
+@dataclass(frozen=True)
+class Accounted:
+    word: int
+    fate: str
+    certain: bool
+    value_known: bool
+    racing: bool
+
+
+def combine_accounts(outcomes):
+    """One accounted list for every timing reading: a fate that differs is uncertain, and so is a value."""
+    lists = [bags(outcome.accounts) for outcome in outcomes]
+    if len({len(entries) for entries in lists}) != 1:
+        raise TimingError("the number of status words differs between timing readings")
+    combined = []
+    for index, column in enumerate(zip(*lists)):
+        first = column[0]
+        counts = first.fate == COUNT
+        keys = {None if counts else entry.word & 0xFFFF0000 if is_overflow_readback(entry.word) else entry.word
+                for entry in column}
+        if len(keys) != 1 or len({entry.fate == COUNT for entry in column}) != 1:
+            raise TimingError("status word %d differs between timing readings" % index)
+        fates = {entry.fate for entry in column}
+        if len(fates) > 1 and fates != {PASSES, DROPPED}:
+            raise TimingError("status word %08X is cleared in some timing readings only" % first.word)
+        values = {entry.word for entry in column}
+        value_known = len(values) == 1 and not any(entry.racing for entry in column)
+        fate = first.fate if len(fates) == 1 else DROPPED
+        racing = any(entry.racing for entry in column)
+        combined.append(Accounted(first.word, fate, len(fates) == 1, value_known, racing))
+    return combined
 
 
 def holds_status(program):
@@ -1065,12 +1199,18 @@
     overflow_mode: bool
     generated: int
     runs: list
+    accounts: list = None
 
 
-def expected(program, readings=32, seed=1):
+def expected(program, readings=32, seed=1, accounted=False):
     """The outcome, required to be the same in every reading of the timing."""
-    outcomes = [simulate(program, timing) for timing in timings(readings, seed)]
+    outcomes = [simulate(program, timing, accounted) for timing in timings(readings, seed)]
     reference = outcomes[0]
+    if accounted:
+        for index, outcome in enumerate(outcomes[1:], start=1):
+            if outcome.runs != reference.runs:
+                raise TimingError("frame runs differ in timing reading %d" % index)
+        return Expected(reference.status, True, reference.generated, reference.runs, combine_accounts(outcomes))
     overflow_mode = reference.dropped > 0
     for index, outcome in enumerate(outcomes[1:], start=1):
         if (outcome.dropped > 0) != overflow_mode:
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -34,6 +34,17 @@
 TEST_SCAN_CYCLES  = 32
 UNUSED_ADDRESS    = 0x30
 SLOT_FILL_WORDS   = 70
+
+# The model lets the status FIFO hold 16 to 18 words, so 20 read-backs behind
+# a hold drop two in every timing and two more in some.
+FILL_READS        = 20
+FILL_ADDRESS      = T.REG_CH0_GAIN
+FILL_HOLD_MAC     = 400
+STATUS_DRAIN_MAC  = 2 * STATUS_FIFO_DEPTH + 8
+CUT_WRITES        = 30
+STREAM_LEAD       = 12
+STREAM_STROBES    = 4
+STREAM_READS      = 5
 READ_ADDRESSES    = [T.REG_CH0_FREQ, T.REG_CH0_FREQ_HIGH, T.REG_CH0_ADVANCE, T.REG_CH0_GAIN,
                      T.REG_CH1_FREQ, T.REG_CH1_FREQ_HIGH, T.REG_CH1_ADVANCE, T.REG_CH1_GAIN,
                      T.REG_STATE, T.REG_LAST_SEQ, T.REG_OVERFLOW, T.REG_SLOTS]
@@ -48,9 +59,11 @@
 # ---------------------------------------------------------------------------
 
 class Case:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, accounted=False):
         self.name = name
         self.seed = seed
+        self.accounted = accounted
+        self.hold = None
         self.steps = []
         self.rng = np.random.default_rng(seed)
 
@@ -78,6 +91,7 @@
         self.add(T.Op.RESET_MAC, cycles)
 
     def hold_status(self, cycles):
+        self.hold = (len(self.steps), cycles)
         self.add(T.Op.STATUS_HOLD, cycles)
 
     def test_mode(self, cycles, waiting):
@@ -118,7 +132,8 @@
     # -----------------------------------------------------------------------
 
     def outcomes(self, steps):
-        return [(T.simulate(steps, timing), timing) for timing in T.timings(PLACEMENT_READINGS, self.seed)]
+        return [(T.simulate(steps, timing, self.accounted), timing)
+                for timing in T.timings(PLACEMENT_READINGS, self.seed)]
 
     def wait_for(self, *windows, middle=False):
         """Wait so that the next operation starts inside every window in every timing reading."""
@@ -140,13 +155,13 @@
     def place(self, build):
         """Append the operations of build after the shortest wait that keeps the outcome certain."""
         for wait in TRIAL_WAITS:
-            trial = Case(self.name, self.seed)
+            trial = Case(self.name, self.seed, self.accounted)
             trial.steps = list(self.steps)
             trial.rng = np.random.default_rng(self.seed + len(self.steps))
             trial.wait_dac(wait)
             build(trial)
             try:
-                T.expected(trial.steps, PLACEMENT_READINGS, self.seed)
+                T.expected(trial.steps, PLACEMENT_READINGS, self.seed, self.accounted)
             except T.TimingError:
                 continue
             self.wait_dac(wait)
@@ -182,6 +197,42 @@
         for index in range(count):
             self.read(READ_ADDRESSES[index % len(READ_ADDRESSES)])
 
+    def read_racing(self, address):
+        self.add(T.Op.WORD, T.read_word(address), T.WORD_RACING)
+
+    def overfill(self, hold=FILL_HOLD_MAC):
+        """Hold the status link and send more read-backs than the status FIFO holds in any timing."""
+        self.hold_status(hold)
+        for _ in range(FILL_READS):
+            self.read(FILL_ADDRESS)
+        self.parsed()
+
+    def status_left(self):
+        """Wait until the last status hold has ended and the words behind it have left.
+
+        The model takes a hold in clk_mac cycles, but its readings may pair a
+        short clk_mac period with fast words, so the end of the hold is
+        counted here from the shortest time that the steps since it can take.
+        """
+        if self.hold is not None:
+            first, cycles = self.hold
+            elapsed = 0.0
+            for step in self.steps[first + 1:]:
+                if step.op == T.Op.WORD or step.op == T.Op.STROBE:
+                    elapsed += 1
+                elif step.op == T.Op.WAIT_MAC:
+                    elapsed += step.data
+                elif step.op == T.Op.WAIT_DAC:
+                    elapsed += step.data * T.PERIOD_NS[1] / 2.0
+            remaining = math.ceil(cycles + STATUS_DRAIN_MAC - elapsed)
+            if remaining > 0:
+                self.wait_mac(remaining)
+            self.hold = None
+        self.wait_for(status_left())
+
+    def parsed(self):
+        self.wait_for(parsed())
+
 
 # ---------------------------------------------------------------------------
 # Windows for the start of the next operation
@@ -253,6 +304,18 @@
     return entry["start"] + T.QTR * (coarse + entry["symbols"]) + T.OUTPUT_TAIL
 
 
+def parsed():
+    def window(outcome, timing):
+        return outcome.last_link_event + T.GUARD + MARGIN, math.inf
+    return window
+
+
+def status_left():
+    def window(outcome, timing):
+        return max(outcome.last_status_leave, outcome.last_link_event) + T.GUARD + MARGIN, math.inf
+    return window
+
+
 def settled():
     def window(outcome, timing):
         end = max([outcome.last_status_leave, outcome.last_event]
@@ -717,8 +780,123 @@
     return case
 
 
+# ---------------------------------------------------------------------------
+# OVERFLOW read clear
+# ---------------------------------------------------------------------------
+
+def case_clear_link():
+    case = Case("clear_link", 112, accounted=True)
+
+    # a read-back that takes the count and is then dropped at the link
+    case.overfill()
+    case.read(T.REG_OVERFLOW)
+    case.parsed()
+    case.read(FILL_ADDRESS)
+    case.read(FILL_ADDRESS)
+    case.status_left()
+
+    # two reads back to back, the second after nothing more was dropped
+    case.read(T.REG_OVERFLOW)
+    case.read(T.REG_OVERFLOW)
+    case.quiet()
+    return case
+
+
+def case_clear_same_cycle():
+    case = Case("clear_same_cycle", 113, accounted=True)
+
+    # OVERFLOW reads back to back behind a full status FIFO, with strobes
+    # without a frame between them. The reads queue in the ingest FIFO, so
+    # their read-backs follow each other closely and the drop of a strobe's
+    # event can fall in a read-back's own cycle.
+    case.overfill(2 * FILL_HOLD_MAC)
+    for _ in range(STREAM_LEAD):
+        case.read_racing(T.REG_OVERFLOW)
+    for _ in range(STREAM_STROBES):
+        case.wait_mac(T.STROBE_SPACING_MAC // 2)
+        case.strobe()
+        for _ in range(STREAM_READS):
+            case.read_racing(T.REG_OVERFLOW)
+
+    # A read after the stream may still meet its last drops. The read after
+    # that returns the one drop between them, and the read after the hold
+    # the drop of that read-back.
+    case.parsed()
+    case.read_racing(T.REG_OVERFLOW)
+    case.parsed()
+    case.read(T.REG_OVERFLOW)
+    case.status_left()
+    case.read(T.REG_OVERFLOW)
+    case.quiet()
+    return case
+
+
+def cut_read(case):
+    """An OVERFLOW read behind enough ignored writes that it still waits in the ingest FIFO."""
+    for index in range(CUT_WRITES):
+        case.write(UNUSED_ADDRESS, index)
+    case.read(T.REG_OVERFLOW)
+
+
+def case_clear_reset_mac():
+    case = Case("clear_reset_mac", 114, accounted=True)
+    case.write(T.REG_CH0_FREQ, 0x00280000)
+    case.frame(700, QAM64, 2000)
+    case.strobe_alone()
+    case.wait_for(started(700))
+
+    # drops while frame 700 plays
+    case.overfill()
+    case.status_left()
+
+    # MAC reset with one read-back waiting in the status FIFO and one read
+    # still in the ingest FIFO, then a read as the first word after it
+    case.hold_status(FILL_HOLD_MAC)
+    case.read(T.REG_OVERFLOW)
+    case.parsed()
+    cut_read(case)
+    case.reset_mac(8)
+    case.read(T.REG_OVERFLOW)
+    case.status_left()
+
+    # MAC reset with drops counted and no read in flight: the count is kept
+    case.overfill()
+    case.status_left()
+    case.reset_mac(8)
+    case.read(T.REG_OVERFLOW)
+    case.quiet()
+    case.read(T.REG_OVERFLOW)
+    return case
+
+
+def case_clear_reset_dac():
+    case = Case("clear_reset_dac", 115, accounted=True)
+
+    # drops counted, then a converter reset with a read-back waiting in the
+    # status FIFO and an OVERFLOW read still in the ingest FIFO
+    case.overfill()
+    case.status_left()
+    case.hold_status(FILL_HOLD_MAC)
+    case.read(T.REG_CH0_GAIN)
+    case.parsed()
+    cut_read(case)
+    case.reset_dac(24)
+
+    # read as the first word after the reset, then drops that two reads
+    # back to back take and clear
+    case.read(T.REG_OVERFLOW)
+    case.status_left()
+    case.overfill()
+    case.status_left()
+    case.read(T.REG_OVERFLOW)
+    case.read(T.REG_OVERFLOW)
+    case.quiet()
+    return case
+
+
 CASES = [case_workload, case_modulation, case_cutover, case_wrap, case_arming, case_reset_mac,
-         case_reset_dac, case_maxframe, case_backpressure, case_advance, case_timeline]
+         case_reset_dac, case_maxframe, case_backpressure, case_advance, case_timeline,
+         case_clear_link, case_clear_same_cycle, case_clear_reset_mac, case_clear_reset_dac]
 
 
 # ---------------------------------------------------------------------------
@@ -730,16 +908,52 @@
     return "\n".join([banner] + lines) + "\n"
 
 
+# Entry flags of an accounted NAME.sts.hex, by fate and by how the value of an
+# OVERFLOW read-back is known: exactly, from the drops since the read before
+# (counted), or not at all where a race moves drops between two reads (raced)
+ACCOUNT_FLAGS = {
+    ("passes", "exact"): 0x1, ("passes", "counted"): 0x5, ("passes", "raced"): 0x6,
+    ("maybe", "exact"): 0x3, ("maybe", "counted"): 0x7,
+    ("dropped", "exact"): 0x9, ("dropped", "counted"): 0xA, ("dropped", "raced"): 0xF,
+    ("cleared", "exact"): 0xB, ("cleared", "counted"): 0xC,
+    ("count", "exact"): 0xD, ("count", "counted"): 0xE,
+}
+ACCOUNTED_FORM = 0x4
+
+
+def account_lines(case, accounts):
+    lines, raced = [], False
+    for entry in accounts:
+        if entry.value_known:
+            known = "exact"
+        elif entry.racing:
+            known = "raced"
+        else:
+            known = "raced" if raced else "counted"
+        if entry.fate == T.COUNT:
+            raced = False
+        elif T.is_overflow_readback(entry.word):
+            raced = known == "raced"
+        fate = entry.fate if entry.certain else "maybe"
+        if (fate, known) not in ACCOUNT_FLAGS:
+            raise CaseError("%s: status word %08X is %s with a %s value" % (case.name, entry.word, fate, known))
+        lines.append("%09X" % ((ACCOUNT_FLAGS[fate, known] << 32) | entry.word))
+    return ["%09X" % ((ACCOUNTED_FORM << 32) | len(lines))] + lines
+
+
 def case_files(case, fd_taps):
     program = case.steps + [T.Step(T.Op.END)]
-    result = T.expected(program, CHECK_READINGS, case.seed + 7)
+    result = T.expected(program, CHECK_READINGS, case.seed + 7, case.accounted)
     files = {"%s.stim.hex" % case.name: [step.hex() for step in program]}
     for chain_index in (0, 1):
         words = T.chain_words(result.runs, chain_index, fd_taps)
         files["%s.tx%d.hex" % (case.name, chain_index)] = ["%08X" % len(words)] + ["%08X" % word for word in words]
 
-    # A held status link is checked by its word count alone.
-    if result.overflow_mode:
+    # A held status link is checked by its word count alone, or word by word
+    # with the fate of each.
+    if case.accounted:
+        status = account_lines(case, result.accounts)
+    elif result.overflow_mode:
         status = ["%09X" % ((0x8 << 32) | result.generated)]
     else:
         status = ["%09X" % len(result.status)] + ["%09X" % ((0x1 << 32) | word) for word in result.status]
@@ -748,10 +962,13 @@
 
 
 def summary(case, result, fd_taps):
-    late = T.simulate(case.steps + [T.Step(T.Op.END)], T.Timing("late"))
+    late = T.simulate(case.steps + [T.Step(T.Op.END)], T.Timing("late"), case.accounted)
     ends = [late.last_status_leave, late.last_event] + [output_end(entry) for entry in late.starts]
     samples = [len(T.chain_words(result.runs, index, fd_taps)) for index in (0, 1)]
     status = "overflow, %d generated" % result.generated if result.overflow_mode else "%d words" % len(result.status)
+    if case.accounted:
+        dropped = sum(1 for entry in result.accounts if entry.fate == T.DROPPED and entry.certain)
+        status = "accounted, %d words, %d dropped" % (len(result.status), dropped)
     return "%-13s %4d steps  %6.0f clk_dac cycles  tx0 %6d  tx1 %6d  status %s" % (
         case.name, len(case.steps) + 1, max(ends) + 2000, samples[0], samples[1], status)
 
--- a/tb/chitral_ulsw_tb.sv
+++ b/tb/chitral_ulsw_tb.sv
@@ -113,10 +113,14 @@
   logic [35:0] expect_sts   [STATUS_DEPTH];
 
   string       case_name;
+  string       case_folder;
+  string       next_cases [$];
+  int          case_index;
   real         dac_period = 0.0;
   int          expect_tx_count [2];
   int          expect_sts_count;
   bit          status_overflow_case;
+  bit          status_accounted_case;
   bit          workload_case;
   bit          link_gaps;
   int unsigned gap_state;
@@ -160,6 +164,16 @@
   int          status_idle_cycles;
   logic [31:0] status_last;
 
+  // OVERFLOW accounts of the current converter reset period
+  int          account_next;
+  int          account_dropped;
+  int          account_values;
+  int          account_cleared_values;
+  int          account_count;
+  bit          account_counted;
+  bit          account_open;
+  int          account_period;
+
   // Throughput window
   bit          mark_open;
   bit          mark_done;
@@ -642,47 +656,8 @@
     test_mode  = 1'b0;
     scan_en    = 1'b0;
     scan_in    = '0;
-
-    errors           = 0;
-    first_error      = "";
-    finished         = 1'b0;
-    epoch            = 0;
-    release_edge     = 0;
-    released         = 1'b0;
-    x_check_edge     = -1;
-    reset_watch_edge = 4;
-    dac_reset_edge   = 0;
-    ready_pending    = 1'b0;
-    ready_deadline   = 0.0;
-    ready_low_until  = 0.0;
-    test_active      = 1'b0;
-    watchdog_ns      = 0.0;
-    monitor_on       = 1'b0;
-    status_hold_end  = 0;
-    tx_seen          = '{0, 0};
-    tx_prev_valid    = '{1'b0, 1'b0};
-    run_start        = '{0, 0};
-    tx_idle_cycles   = 0;
-    status_seen      = 0;
-    status_idle_cycles = 0;
-    status_last      = '0;
-    mark_open        = 1'b0;
-    mark_done        = 1'b0;
-    mark_chain       = 0;
-    mark_cycles      = 0;
-    mark_samples     = 0;
-    packet_remaining = 0;
-    frame_open       = 1'b0;
-    open_seq         = 0;
-    open_offset      = 0;
-    open_symbols     = 0;
-    frame_count      = 0;
-    advance_count    = 0;
-    strobe_count     = 0;
-    event_count      = 0;
-    rise_count       = '{0, 0};
-    start_count      = 0;
-    latency_reference = 0;
+    finished   = 1'b0;
+    case_index = 0;
 
     if (!$value$plusargs("period_ns=%f", dac_period))
       dac_period = 0.888889;
@@ -690,65 +665,160 @@
       finish_fail("no +case=NAME given");
     gap_state = 0;
     link_gaps = $value$plusargs("seed=%d", gap_state);
-    workload_case = case_name == "workload";
-
-    // Case files. The first word of each table is preset to a value that no
-    // case file holds, so a file that is missing or empty is seen.
-    stimulus[0]   = '1;
-    expect_tx0[0] = '1;
-    expect_tx1[0] = '1;
-    expect_sts[0] = '1;
-    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stimulus);
-    $readmemh({"tests/cases/", case_name, ".tx0.hex"},  expect_tx0);
-    $readmemh({"tests/cases/", case_name, ".tx1.hex"},  expect_tx1);
-    $readmemh({"tests/cases/", case_name, ".sts.hex"},  expect_sts);
-    if (stimulus[0] === '1 || expect_tx0[0] === '1 || expect_tx1[0] === '1 || expect_sts[0] === '1)
-      finish_fail($sformatf("case %s: a file of tests/cases/%s.* is missing or empty", case_name, case_name));
-    expect_tx_count[0]   = expect_tx0[0];
-    expect_tx_count[1]   = expect_tx1[0];
-    status_overflow_case = expect_sts[0][35:32] == 4'h8;
-    expect_sts_count     = expect_sts[0][31:0];
-    if (expect_tx_count[0] >= SAMPLE_DEPTH || expect_tx_count[1] >= SAMPLE_DEPTH || expect_sts_count >= STATUS_DEPTH)
-      finish_fail($sformatf("case %s: expected counts exceed the bench's tables", case_name));
-
-    // Watchdog
-    watchdog_ns = watchdog_bound();
-    fork
-      begin
-        #(watchdog_ns);
-        finish_fail($sformatf("watchdog: case %s not finished after %0.0f ns", case_name, watchdog_ns));
-      end
-    join_none
-
-    // Reset and release
+    find_case_folder();
+    read_next_cases();
     $timeformat(-9, 3, " ns", 0);
-    repeat (RESET_MAC_CYCLES) @(posedge clk_mac);
-    #(quiet_delay());
-    rst_mac_n = 1'b1;
-    release_converter();
-    monitor_on   = 1'b1;
-    x_check_edge = release_edge + X_SETTLE_CYCLES;
-    do
-      @(posedge mac_sample);
-    while (ing_ready !== 1'b1);
-    @(posedge mac_drive);
-
-    run_program();
 
-    // Drain
-    align_mac();
-    ing_valid = 1'b0;
-    while (tx_idle_cycles < TX_IDLE_END || status_idle_cycles < STATUS_IDLE_END)
+    forever begin
+      errors           = 0;
+      first_error      = "";
+      epoch            = 0;
+      release_edge     = 0;
+      released         = 1'b0;
+      x_check_edge     = -1;
+      reset_watch_edge = 4;
+      dac_reset_edge   = 0;
+      ready_pending    = 1'b0;
+      ready_deadline   = 0.0;
+      ready_low_until  = 0.0;
+      test_active      = 1'b0;
+      watchdog_ns      = 0.0;
+      monitor_on       = 1'b0;
+      status_hold_end  = 0;
+      tx_seen          = '{0, 0};
+      tx_prev_valid    = '{1'b0, 1'b0};
+      run_start        = '{0, 0};
+      tx_idle_cycles   = 0;
+      status_seen      = 0;
+      status_idle_cycles = 0;
+      status_last      = '0;
+      mark_open        = 1'b0;
+      mark_done        = 1'b0;
+      mark_chain       = 0;
+      mark_cycles      = 0;
+      mark_samples     = 0;
+      packet_remaining = 0;
+      frame_open       = 1'b0;
+      open_seq         = 0;
+      open_offset      = 0;
+      open_symbols     = 0;
+      frame_count      = 0;
+      advance_count    = 0;
+      strobe_count     = 0;
+      event_count      = 0;
+      rise_count       = '{0, 0};
+      start_count      = 0;
+      latency_reference = 0;
+      account_start_period();
+      account_next     = 1;
+      account_period   = 0;
+      workload_case    = case_name == "workload";
+
+      // Case files. The first word of each table is preset to a value that no
+      // case file holds, so a file that is missing or empty is seen.
+      stimulus[0]   = '1;
+      expect_tx0[0] = '1;
+      expect_tx1[0] = '1;
+      expect_sts[0] = '1;
+      $readmemh({case_folder, case_name, ".stim.hex"}, stimulus);
+      $readmemh({case_folder, case_name, ".tx0.hex"},  expect_tx0);
+      $readmemh({case_folder, case_name, ".tx1.hex"},  expect_tx1);
+      $readmemh({case_folder, case_name, ".sts.hex"},  expect_sts);
+      if (stimulus[0] === '1 || expect_tx0[0] === '1 || expect_tx1[0] === '1 || expect_sts[0] === '1)
+        finish_fail($sformatf("case %s: a file of %s%s.* is missing or empty", case_name, case_folder, case_name));
+      expect_tx_count[0]    = expect_tx0[0];
+      expect_tx_count[1]    = expect_tx1[0];
+      status_overflow_case  = expect_sts[0][35:32] == 4'h8;
+      status_accounted_case = expect_sts[0][35:32] == 4'h4;
+      expect_sts_count      = expect_sts[0][31:0];
+      if (expect_tx_count[0] >= SAMPLE_DEPTH || expect_tx_count[1] >= SAMPLE_DEPTH || expect_sts_count >= STATUS_DEPTH)
+        finish_fail($sformatf("case %s: expected counts exceed the bench's tables", case_name));
+
+      // Watchdog of this case alone
+      watchdog_ns = watchdog_bound();
+      fork
+        watch_case(case_index, watchdog_ns);
+      join_none
+
+      // Reset and release
+      repeat (RESET_MAC_CYCLES) @(posedge clk_mac);
+      #(quiet_delay());
+      rst_mac_n = 1'b1;
+      release_converter();
+      monitor_on   = 1'b1;
+      x_check_edge = release_edge + X_SETTLE_CYCLES;
+      do
+        @(posedge mac_sample);
+      while (ing_ready !== 1'b1);
       @(posedge mac_drive);
 
-    final_checks();
-    if (errors > 0)
-      finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
+      run_program();
+
+      // Drain
+      align_mac();
+      ing_valid = 1'b0;
+      while (tx_idle_cycles < TX_IDLE_END || status_idle_cycles < STATUS_IDLE_END)
+        @(posedge mac_drive);
+
+      final_checks();
+      if (errors > 0)
+        finish_fail($sformatf("case %s: %0d errors, first: %s", case_name, errors, first_error));
+      if (next_cases.size() == 0)
+        break;
+
+      // Next case of the run, from both resets as after power-up
+      $display("NOTE case %s passed, case %s follows", case_name, next_cases[0]);
+      case_name  = next_cases.pop_front();
+      case_index = case_index + 1;
+      #(quiet_delay());
+      rst_dac_n  = 1'b0;
+      rst_mac_n  = 1'b0;
+      monitor_on = 1'b0;
+      sts_ready  = 1'b1;
+    end
     finished = 1'b1;
     $display("BENCH PASS");
     $finish;
   end
 
+  // A run may name more cases, +then=NAME,NAME, which follow the first case
+  // in order, each from both resets. This keeps the run count within the
+  // sign-off's limit.
+  task automatic read_next_cases();
+    string list;
+    int    first;
+    if (!$value$plusargs("then=%s", list))
+      return;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        if (index > first)
+          next_cases.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endtask
+
+  // The case files lie in tests/cases beside the bench's own tb folder, so
+  // a patched copy of the bench reads the cases generated in that copy.
+  task automatic find_case_folder();
+    string source;
+    string tail;
+    source = `__FILE__;
+    tail   = "tb/chitral_ulsw_tb.sv";
+    if (source.len() < tail.len() || source.substr(source.len() - tail.len(), source.len() - 1) != tail)
+      finish_fail($sformatf("the bench's source %s is not tb/chitral_ulsw_tb.sv", source));
+    if (source.len() == tail.len())
+      case_folder = "tests/cases/";
+    else
+      case_folder = {source.substr(0, source.len() - tail.len() - 1), "tests/cases/"};
+  endtask
+
+  task automatic watch_case(input int index, input real bound);
+    #(bound);
+    if (case_index == index && !finished)
+      finish_fail($sformatf("watchdog: case %s not finished after %0.0f ns", case_name, bound));
+  endtask
+
   // =========================================================================
   // clk_mac side monitor
   // =========================================================================
@@ -815,6 +885,10 @@
     status_seen = status_seen + 1;
     if (status_overflow_case)
       return;
+    if (status_accounted_case) begin
+      account_word(word);
+      return;
+    end
     if (status_seen > expect_sts_count) begin
       report_error($sformatf("status word %0d (%08h) is extra, %0d expected", status_seen - 1, word, expect_sts_count));
       return;
@@ -939,7 +1013,7 @@
   task automatic timeline_stop(input int at_epoch, input int from_edge, input string message);
     epoch_partial[at_epoch]        = 1'b1;
     epoch_unchecked_from[at_epoch] = from_edge;
-    if (status_overflow_case)
+    if (status_overflow_case || status_accounted_case)
       $display("NOTE timeline of reset period %0d checked up to clk_dac edge %0d only, status words were lost: %s",
                at_epoch, from_edge, message);
     else
@@ -1195,7 +1269,9 @@
       else if (status_seen + status_last[15:0] != expect_sts_count)
         report_error($sformatf("%0d status words received and %0d dropped, %0d generated", status_seen,
                                status_last[15:0], expect_sts_count));
-    end else if (status_seen < expect_sts_count)
+    end else if (status_accounted_case)
+      account_end();
+    else if (status_seen < expect_sts_count)
       report_error($sformatf("%0d status words received, %0d expected", status_seen, expect_sts_count));
 
     check_timeline();
@@ -1208,4 +1284,190 @@
     end
   endtask
 
+  // =========================================================================
+  // OVERFLOW accounts
+  // =========================================================================
+
+  // The accounted form of NAME.sts.hex lists every status word that arises,
+  // with its fate in every timing, and the count that each converter reset
+  // clears and that stands at the end. Flags of the entries:
+  //   1  passes, exact          3  passes or is dropped, exact
+  //   5  OVERFLOW read-back that passes, counted
+  //   6  OVERFLOW read-back that passes, value raced
+  //   7  OVERFLOW read-back that passes or is dropped, counted
+  //   9  dropped, exact         A  OVERFLOW read-back dropped, counted
+  //   F  OVERFLOW read-back dropped, value raced
+  //   B  cleared by a reset     C  OVERFLOW read-back cleared, counted
+  //   D  count, exact           E  count, counted
+  // A counted value equals the words dropped since the read-back before it
+  // cleared the count, as the bench counts them. A raced value is not known,
+  // since a drop may land on either side of the clear.
+  localparam logic [3:0] ACCOUNT_PASSES         = 4'h1;
+  localparam logic [3:0] ACCOUNT_MAYBE          = 4'h3;
+  localparam logic [3:0] ACCOUNT_PASSES_COUNTED = 4'h5;
+  localparam logic [3:0] ACCOUNT_PASSES_RACED   = 4'h6;
+  localparam logic [3:0] ACCOUNT_MAYBE_COUNTED  = 4'h7;
+  localparam logic [3:0] ACCOUNT_DROPPED        = 4'h9;
+  localparam logic [3:0] ACCOUNT_DROPPED_COUNTED = 4'hA;
+  localparam logic [3:0] ACCOUNT_CLEARED        = 4'hB;
+  localparam logic [3:0] ACCOUNT_CLEARED_COUNTED = 4'hC;
+  localparam logic [3:0] ACCOUNT_COUNT          = 4'hD;
+  localparam logic [3:0] ACCOUNT_COUNT_COUNTED  = 4'hE;
+  localparam logic [3:0] ACCOUNT_DROPPED_RACED  = 4'hF;
+
+  function automatic bit overflow_readback(input logic [31:0] word);
+    return word[31:28] == 4'h1 && word[23:16] == 8'h23;
+  endfunction
+
+  function automatic bit account_matches(input logic [31:0] word, input logic [35:0] entry);
+    if (entry[35:32] == ACCOUNT_PASSES || entry[35:32] == ACCOUNT_MAYBE)
+      return word === entry[31:0];
+    return overflow_readback(word) && word[31:16] === entry[31:16];
+  endfunction
+
+  task automatic account_start_period();
+    account_dropped        = 0;
+    account_values         = 0;
+    account_cleared_values = 0;
+    account_count          = 0;
+    account_counted        = 1'b1;
+    account_open           = 1'b0;
+  endtask
+
+  // Value of an OVERFLOW read-back that the MAC does not see
+  function automatic int account_lost_value(input logic [35:0] entry);
+    case (entry[35:32])
+      ACCOUNT_MAYBE, ACCOUNT_DROPPED, ACCOUNT_CLEARED:
+        return entry[15:0];
+      ACCOUNT_MAYBE_COUNTED, ACCOUNT_DROPPED_COUNTED, ACCOUNT_CLEARED_COUNTED:
+        return account_counted ? account_count : -1;
+      default:
+        return -1;
+    endcase
+  endfunction
+
+  task automatic account_passes(input logic [31:0] word, input logic [3:0] flag);
+    if (!overflow_readback(word))
+      return;
+    if ((flag == ACCOUNT_PASSES_COUNTED || flag == ACCOUNT_MAYBE_COUNTED) && account_counted
+        && word[15:0] != account_count)
+      report_error($sformatf("case %s: OVERFLOW read-back %08h, %0d words were dropped since the count was last cleared",
+                             case_name, word, account_count));
+    account_values  = account_values + word[15:0];
+    account_count   = 0;
+    account_counted = flag != ACCOUNT_PASSES_RACED;
+  endtask
+
+  // A dropped read-back cleared the count as it arose, so its own drop is
+  // the first of the next count.
+  task automatic account_dropped_word(input logic [35:0] entry);
+    int value;
+    account_dropped = account_dropped + 1;
+    if (!overflow_readback(entry[31:0])) begin
+      account_count = account_count + 1;
+      return;
+    end
+    value = account_lost_value(entry);
+    if (value < 0)
+      account_open = 1'b1;
+    else
+      account_values = account_values + value;
+    account_count   = 1;
+    account_counted = entry[35:32] != ACCOUNT_DROPPED_RACED;
+  endtask
+
+  // A read-back cleared from a FIFO by a reset took the count with it,
+  // and is not counted as a drop.
+  task automatic account_cleared_word(input logic [35:0] entry);
+    int value;
+    if (!overflow_readback(entry[31:0]))
+      return;
+    value = account_lost_value(entry);
+    if (value < 0)
+      account_open = 1'b1;
+    else
+      account_cleared_values = account_cleared_values + value;
+    account_count   = 0;
+    account_counted = 1'b1;
+  endtask
+
+  // Below saturation, the read-back values that reached the MAC, those lost
+  // with dropped or cleared read-backs, and the count equal the drops.
+  task automatic account_close_period(input logic [35:0] entry);
+    int standing;
+    standing = entry[35:32] == ACCOUNT_COUNT ? int'(entry[15:0]) : account_counted ? account_count : -1;
+    if (entry[35:32] == ACCOUNT_COUNT && account_counted && account_count != standing)
+      report_error($sformatf("case %s: %0d words dropped since the count was last cleared, the count is %0d",
+                             case_name, account_count, standing));
+    if (account_open || standing < 0)
+      $display("NOTE case %s, reset period %0d: %0d words dropped, a raced read-back value was lost, so the totals are not checked",
+               case_name, account_period, account_dropped);
+    else begin
+      if (account_values + account_cleared_values + standing != account_dropped)
+        report_error($sformatf("case %s, reset period %0d: read-backs hold %0d, cleared read-backs %0d and the count %0d, but %0d words were dropped",
+                               case_name, account_period, account_values, account_cleared_values, standing, account_dropped));
+      $display("NOTE case %s, reset period %0d: %0d words dropped, read-backs hold %0d, cleared read-backs %0d, count %0d",
+               case_name, account_period, account_dropped, account_values, account_cleared_values, standing);
+    end
+    account_period = account_period + 1;
+    account_start_period();
+  endtask
+
+  task automatic account_skip(input logic [35:0] entry);
+    case (entry[35:32])
+      ACCOUNT_MAYBE, ACCOUNT_MAYBE_COUNTED, ACCOUNT_DROPPED, ACCOUNT_DROPPED_COUNTED, ACCOUNT_DROPPED_RACED:
+        account_dropped_word(entry);
+      ACCOUNT_CLEARED, ACCOUNT_CLEARED_COUNTED:
+        account_cleared_word(entry);
+      ACCOUNT_COUNT, ACCOUNT_COUNT_COUNTED:
+        account_close_period(entry);
+      default:
+        report_error($sformatf("case %s: status entry %0d has unknown flag %h", case_name, account_next - 1, entry[35:32]));
+    endcase
+  endtask
+
+  // Each word received is the next entry that may pass. Entries that it
+  // goes past were dropped or cleared, and one that had to pass is missing.
+  task automatic account_word(input logic [31:0] word);
+    logic [35:0] entry;
+    forever begin
+      if (account_next > expect_sts_count) begin
+        report_error($sformatf("case %s: status word %0d (%08h) is extra", case_name, status_seen - 1, word));
+        return;
+      end
+      entry        = expect_sts[account_next];
+      account_next = account_next + 1;
+      case (entry[35:32])
+        ACCOUNT_PASSES, ACCOUNT_PASSES_COUNTED, ACCOUNT_PASSES_RACED: begin
+          if (!account_matches(word, entry))
+            report_error($sformatf("case %s: status word %0d is %08h, expected %08h", case_name, status_seen - 1, word,
+                                   entry[31:0]));
+          account_passes(word, entry[35:32]);
+          return;
+        end
+        ACCOUNT_MAYBE, ACCOUNT_MAYBE_COUNTED:
+          if (account_matches(word, entry)) begin
+            account_passes(word, entry[35:32]);
+            return;
+          end else
+            account_skip(entry);
+        default:
+          account_skip(entry);
+      endcase
+    end
+  endtask
+
+  task automatic account_end();
+    logic [35:0] entry;
+    while (account_next <= expect_sts_count) begin
+      entry        = expect_sts[account_next];
+      account_next = account_next + 1;
+      if (entry[35:32] == ACCOUNT_PASSES || entry[35:32] == ACCOUNT_PASSES_COUNTED || entry[35:32] == ACCOUNT_PASSES_RACED)
+        report_error($sformatf("case %s: status word %08h not received, %0d received", case_name, entry[31:0], status_seen));
+      else
+        account_skip(entry);
+    end
+  endtask
+
 endmodule
+
