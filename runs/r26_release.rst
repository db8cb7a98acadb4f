.. ---------------------------------------------------------------------------
.. r26_release.rst : release run of version 1.7
.. ---------------------------------------------------------------------------

===============
Run r26_release
===============

Release 1.7 was built with ``make signoff`` in a fresh clone of commit
6a452d8, with an empty build folder, at 8 threads a flow. The run built
release 1.6's layout and the four-bank derivative's side by side, signed
off signoff/chitral_ulsw.toml, signoff/chitral_ulsw_1g25.toml and
signoff/chitral_ulsw_4bank.toml with the release bars one after the other,
and ran the own checks of each layout. It took 6,137 s (102 minutes): about
12 minutes for the two flows, 77 for the three sign-offs and 14 for the own
checks. CI ran on the same machine from the run's 9th to its 28th minute.

1 Layouts
=========

Both layouts came out byte for byte as before. Release 1.6's synthesized
netlist, final DEF and final netlist equal run r22_release's, and the
derivative's equal run r24_4bank_pass's, on which run r25_4bank_record
wrote its record.

2 Sign-off
==========

All three sign-offs passed with the release bars (runs/r26_signoff.txt).
The lock check passed 3 of 3 items in each. The table below gives their
results.

================================  =====================  =====================  =====================
Figure                            chitral_ulsw (1.125)   chitral_ulsw_1g25      chitral_ulsw_4bank
================================  =====================  =====================  =====================
Verdict                           PASS, 30 checks        PASS, 29 checks        PASS, 30 checks
Not applicable                    frozen, antenna,       frozen, antenna,       frozen, antenna,
                                  rebuilt, levels        rebuilt, levels,       rebuilt, levels
                                                         faults
Faults                            19 of 19               none listed            19 of 19
Record against runs/signoff.csv   18 of 18               18 of 18               18 of 18
Goals                             11 of 11               11 of 11               11 of 11
Setup, SS, functional / shift     +113.1 / +4,482.5 ps   +26.9 / +4,482.5 ps    +42.1 / +4,447.2 ps
Hold, worst of both modes (FF)    +12.1 ps               +12.1 ps               +11.4 ps (estimate)
Power, workload at TT             35.08 mW               36.81 mW               34.58 mW
Placed cells / cell area          55,189 / 8,236.3 um2   55,189 / 8,236.3 um2   56,559 / 8,551.2 um2
Die area                          30,255 um2             30,255 um2             31,182 um2
Static IR drop                    0.65%                  0.66%                  0.69%
Lines and branches covered        97.6%, 98.5%           97.6%, 98.5%           97.8%, 98.7%
Mutants, all and control          30 of 30, 18 of 20     30 of 30, 18 of 20     29 of 30, 18 of 20
Router and DRC markers            0 and 0                0 and 0                0 and 0
================================  =====================  =====================  =====================

Power and IR drop rest on the memory power that the limits give, and the
derivative's worst hold slack lies on a sequence map's write data, whose
hold requirement comes from the memory's typical-only Liberty, so these
figures are estimates. The derivative's faults include the four that the
sign-off plants only in a release run (the turned bank, the heavy clock
leaf, the converter reset alone after test mode and the swapped scan
inputs), which it planted here for the first time, and each was caught.

The derivative's survivors are mutant 4 (the read-after-write compare,
which the present timeline never reaches) and the control survivors 91 and
97 of release 1.4 (Chitral-ULSW testbench, section 16.2). Mutant 27, which
survived runs r24_4bank_pass and r25_4bank_record, is caught by the
long-frame case. The excerpt below is from the derivative's sign-off.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): rtl/replay_4bank.sv:214: 'queue_row[entry] == request_row[source]' inverted, in the logic of u_replay.request_queued
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       19 of 19 items passed, 94 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chitral_ulsw_4bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

3 Own checks
============

The own checks passed on both layouts, and each rejected its bad inputs:
58 verdict lines for release 1.6 (its clock report, clock gate checks,
hand-off constraints and views, floorplan check, and the own simulations
at both grades' clock ratios) and 40 for the derivative (the same checks at
one ratio, with the memory gate bench on its four bank gates, the replay
check and the replay unit bench). The clock reports of both layouts are
byte for byte those taken before the run (run record r25_4bank_record,
section 2, and Chitral-ULSW own checks, sections 8 and 9). The lines below
are from the derivative's part of the log.

.. code-block:: text

   slow    func  clk_dac       297.0     329.3      32.3       350  pass
   slow    shift scan_clk      365.2     408.2      43.0         -  pass
   slow    func  15 gates, worst setup 363.8 ps, worst hold 268.2 ps
   SCAN PASS: 16 chains flushed in 990 shifts
   TESTEXIT PASS: case reset_dac after 798 shifts and both resets
   PASS: 10 runs on the netlist agree with the RTL runs
   REPLAY RESETS 46 of 64 reset timings hold a row across the reset, 38 a posted row, 8 a waiting fetch

4 CI
====

CI (.ci/run from a fresh clone with an empty home folder) passed on commit
12ac1cf, which differs from the release commit in documents only, in 19.2
minutes beside this run's flows and first sign-off.

5 Not checked
=============

The GDS and SPEF files were not compared with the earlier runs', whose
dates they carry. The macro access monitor has no four-bank form and was
not run on the derivative.
