--- a/model/timeline.py
+++ b/model/timeline.py
@@ -153,9 +153,13 @@
 REG_LAST_SEQ      = 0x22
 REG_OVERFLOW      = 0x23
 REG_SLOTS         = 0x24
+REG_REVISION      = 0x25
 
 OVERFLOW_MAX = 0xFFFF
 
+# Major release in bits 15:8, minor in 7:0
+REVISION = 0x0105
+
 WRITABLE = {REG_CH0_FREQ, REG_CH0_ADVANCE, REG_CH0_GAIN, REG_CH1_FREQ, REG_CH1_ADVANCE, REG_CH1_GAIN,
             REG_CUTOVER}
 
@@ -618,6 +622,8 @@
             return self.overflow
         if address == REG_SLOTS:
             return self.slots_word()
+        if address == REG_REVISION:
+            return REVISION
         return self.registers.read(address)
 
     # -----------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -277,6 +277,19 @@
         "cutover event does not follow the start of N"
 
 
+def check_revision(expected_value):
+    """REVISION reads its value before and after a write to it, and 0x26 above it reads 0."""
+    steps = [T.Step(T.Op.WORD, T.read_word(T.REG_REVISION)),
+             T.Step(T.Op.WORD, T.write_word(T.REG_REVISION, 0xFEFA)),
+             T.Step(T.Op.WORD, T.read_word(T.REG_REVISION)),
+             T.Step(T.Op.WORD, T.read_word(0x26)),
+             T.Step(T.Op.END)]
+    result = T.expected(steps, readings=8)
+    revision = T.readback_word(T.REG_REVISION, expected_value)
+    assert result.status == [revision, revision, T.readback_word(0x26, 0)], \
+        "status words %s" % " ".join("%08X" % word for word in result.status)
+
+
 # ---------------------------------------------------------------------------
 # Tests
 # ---------------------------------------------------------------------------
@@ -402,6 +415,14 @@
         self.assertEqual(registers.read(T.REG_CH1_FREQ_HIGH), 0x89AB)
         self.assertEqual(registers.read(0x30), 0)
 
+    def test_revision(self):
+        check_revision(0x0105)
+
+    def test_revision_fails_on_wrong_value(self):
+        # The minor release is looked for one lower.
+        with self.assertRaises(AssertionError):
+            check_revision(0x0104)
+
     def test_timing_race_is_refused(self):
         # A register read sent with a strobe lands next to the strobe's event,
         # so the model must refuse to fix their order.
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -49,6 +49,11 @@
                      T.REG_CH1_FREQ, T.REG_CH1_FREQ_HIGH, T.REG_CH1_ADVANCE, T.REG_CH1_GAIN,
                      T.REG_STATE, T.REG_LAST_SEQ, T.REG_OVERFLOW, T.REG_SLOTS]
 
+# Addresses one bit away from REVISION, and 0x26 above it, which read 0 or
+# their own register, so that a decode that ignores an address bit is seen
+REVISION_NEIGHBOURS = [T.REG_SLOTS, 0x26, 0x27, T.REG_STATE, 0x2D, 0x35, 0x05, 0x65, 0xA5]
+REVISION_WRITES     = [0x00000000, 0xFFFFFFFF, 0x0000FEFA, 0x00000105]
+
 
 class CaseError(Exception):
     pass
@@ -894,9 +899,93 @@
     return case
 
 
+# ---------------------------------------------------------------------------
+# REVISION register
+# ---------------------------------------------------------------------------
+
+def revision_reads(case, *addresses):
+    """REVISION read back to back before and after each of the addresses."""
+    case.read(T.REG_REVISION)
+    for address in addresses:
+        case.read(address)
+        case.read(T.REG_REVISION)
+
+
+def case_revision():
+    case = Case("revision", 116, accounted=True)
+
+    # first word after the power-up reset, then beside OVERFLOW, SLOTS and
+    # the unknown 0x26
+    revision_reads(case, T.REG_OVERFLOW, T.REG_SLOTS, 0x26)
+
+    # writes to REVISION, which neither change it nor arm a cutover
+    case.quiet()
+    for data in REVISION_WRITES:
+        case.write(T.REG_REVISION, data)
+        case.read(T.REG_REVISION)
+    case.read(T.REG_STATE)
+    case.read(T.REG_CH0_GAIN)
+
+    # every neighbouring address
+    case.quiet()
+    revision_reads(case, *REVISION_NEIGHBOURS)
+
+    # reads among frames that play back to back
+    case.write(T.REG_CH0_FREQ, 0x00700000)
+    plan = [(800 + index, [QAM16, QPSK, QAM64][index % 3], case.random_symbols(320, 400)) for index in range(5)]
+    for seq, modulation, symbols in plan[:3]:
+        case.frame(seq, modulation, symbols)
+    case.strobe_alone()
+    between = [(T.REG_LAST_SEQ,), (T.REG_OVERFLOW, T.REG_CH0_GAIN), (T.REG_STATE,), (0x26, T.REG_CH0_FREQ)]
+    for index in range(1, len(plan)):
+        case.strobe_after(plan[index - 1][0])
+        if index + 2 < len(plan):
+            case.frame(*plan[index + 2])
+        case.place(lambda trial, addresses=between[index - 1]: revision_reads(trial, *addresses))
+    case.quiet()
+
+    # MAC reset while a frame plays, and a read as the first word after it
+    long_seq = plan[-1][0] + 1
+    case.frame(long_seq, QAM64, 1500)
+    case.strobe_alone()
+    case.wait_for(started(long_seq))
+    case.status_left()
+    case.reset_mac(8)
+    revision_reads(case, T.REG_OVERFLOW)
+    case.quiet()
+
+    # REVISION read-backs through a full status FIFO. The bench matches a
+    # received word with the first entry that may pass and equals it, so a
+    # REVISION read right after them would be taken for one of the lost
+    # ones. OVERFLOW is read first for that reason.
+    case.hold_status(FILL_HOLD_MAC)
+    for _ in range(FILL_READS):
+        case.read(T.REG_REVISION)
+    case.parsed()
+    case.status_left()
+    case.read(T.REG_OVERFLOW)
+    revision_reads(case, T.REG_OVERFLOW)
+
+    # a count of drops that a read of REVISION leaves standing for the
+    # OVERFLOW read after it
+    case.overfill()
+    case.status_left()
+    revision_reads(case, T.REG_OVERFLOW, T.REG_OVERFLOW)
+
+    # converter reset with a count of drops standing, and a read as the
+    # first word after it
+    case.overfill()
+    case.status_left()
+    case.quiet()
+    case.reset_dac(24)
+    revision_reads(case, T.REG_OVERFLOW, T.REG_SLOTS)
+    case.quiet()
+    return case
+
+
 CASES = [case_workload, case_modulation, case_cutover, case_wrap, case_arming, case_reset_mac,
          case_reset_dac, case_maxframe, case_backpressure, case_advance, case_timeline,
-         case_clear_link, case_clear_same_cycle, case_clear_reset_mac, case_clear_reset_dac]
+         case_clear_link, case_clear_same_cycle, case_clear_reset_mac, case_clear_reset_dac, case_revision]
 
 
 # ---------------------------------------------------------------------------
