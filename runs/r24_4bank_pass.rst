.. ---------------------------------------------------------------------------
.. r24_4bank_pass.rst : run record of the derivative's first full pass
.. ---------------------------------------------------------------------------

==================
Run r24_4bank_pass
==================

The four-bank derivative (Chitral-ULSW block plan, section 11) was built
once from synthesis to GDS with ``make LAYOUT=chitral_ulsw_4bank final`` at
commit 41e6147, at 8 threads, and judged with ``signoff run
signoff/chitral_ulsw_4bank.toml`` with every check, in both modes. No stage
was tuned for it: the settings are those of the trial (run r23_4bank_trial)
carried through the clock tree, repair, routing and ECO stages of release
1.6. Release 1.6 was rebuilt from an empty build folder at the same commit
beside it.

1 RTL freeze
============

The derivative's RTL is frozen at commit 41e6147 (rtl/files_4bank.f, with
rtl/replay_4bank.sv, rtl/ram_256x128.sv and rtl/release_4bank_pkg.sv). The
floorplan rule of the block plan, section 7, gives the frozen netlist the
outline below, which becomes the derivative's outline goal.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Die rectangle                   216.270 x 144.180 um
Area of the rectangle           31,182 um2
Notch                           75.708 x 57.780 um from (140.562, 86.400)
Starting utilization            54.14% of the L's core
Banks                           one row on the south edge at x = 20.088,
                                36.808 (FN), 75.114, 91.834 (FN) um
==============================  ==========================================

2 Sign-off
==========

The sign-off ran 1,738 s. Every check passed but the record, since
runs/signoff.csv had no row for the derivative. The excerpt below is from
its log.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  slack        42 of 42 items passed, 586 s
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  power        4 of 4 items passed, 1291 s
   PASS  gatesim      24 of 24 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 14 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL chitral_ulsw_4bank (not signed off): 29 passed; failed: record

The figures of the pass are given below beside the plan's expected release
goals.

==============================  ===============  ==========================
Figure                          r24_4bank_pass   Expected release goal
==============================  ===============  ==========================
Setup, SS, func                 +42.1 ps         at least +30 ps
Hold, FF                        +11.4 ps         at least +10 ps
Power, workload at TT           34.58 mW         at most 35.5 mW
Placed cells                    56,559           at most 57,500
Standard-cell area              8,551.2 um2      none set
Synthesized cells               52,434           -
IR drop                         0.69%            3%
Clock skew (sign-off)           44.4 ps          80 ps
Replay latency / mismatch       55 / 0           55 exactly / 0
Throughput                      1,000            1,000
Coverage, lines / branches      97.8% / 98.7%    90%
Mutants, all / control          28 of 30 / 18    bars 85% / 70%
                                of 20
==============================  ===============  ==========================

The flow's own final report at SS gives +42.0 ps of setup in func and
+28.5 ps of hold, and at FF +12.0 ps of hold. Its clk_dac figure at SS
reads 266.5 to 345.8 ps of insertion (79.3 ps between the earliest register
and the root gate's enable register), against the 80 ps of the plan's
targets, so the clock report must be read at release.

3 Misses and open items
=======================

- The record check failed because the pass was not run with ``--record``.
  It stays listed in tb/pending until the derivative's release run.
- Mutant 27 survived: u_replay.u_bank[1]'s row bit 6 stuck at 1. Slots 2 and
  3 never hold a frame longer than 128 words in the cases, so rows r and
  r + 64 never alias. It needs a case with a long frame in bank 1.
- Mutant 4 survived: the read-after-write compare inverted. The bank model
  shows that the timeline never reaches the wait (Chitral-ULSW timeline
  models, section 7), so no bench case through the ports of the block can
  kill it; the replay unit bench reaches it only at the unit's ports.
- Mutants 91 and 97 are release 1.4's control survivors.
- The own simulations (reset phase, four-state reset, scan shift, test mode
  exit) were not run on the derivative's netlist, and no clock report, gating
  report or hand-off view of the derivative was made.

4 Release 1.6 rebuilt
=====================

Release 1.6 was built again on main at commit 41e6147 in a fresh clone with
an empty build folder. Its synthesized netlist, final DEF and final netlist
are byte for byte those of run r22_release.
