.. ---------------------------------------------------------------------------
.. r28_release.rst : release run of the second issue of 1.6 and 1.7
.. ---------------------------------------------------------------------------

===============
Run r28_release
===============

The second issue of releases 1.6 and 1.7 was built with ``make signoff``
in a fresh clone of commit 760f2d1, with an empty build folder, at 8
threads a flow. The run built both layouts side by side, signed off
signoff/chitral_ulsw.toml, signoff/chitral_ulsw_1g25.toml and
signoff/chitral_ulsw_4bank.toml with the release bars one after the other,
and ran the own checks of each layout. It took 2,580 s (43 minutes): about
5 minutes for the two flows, 32 for the three sign-offs and 7 for the own
checks. CI ran on the same machine during the first sign-off.

1 Layouts
=========

Both layouts came out byte for byte as in run r27_converter_reset, on
which the record was written: the synthesized netlists, final DEFs and
final netlists of both products are equal, and so are the clock reports.

2 Sign-off
==========

All three sign-offs passed with the release bars (runs/r28_signoff.txt).
The lock check passed 3 of 3 items in each, with the lock's testbench that
skips the first three clk_mac edges after a fall of rst_dac_n. The table
below gives their results.

================================  =====================  =====================  =====================
Figure                            chitral_ulsw (1.125)   chitral_ulsw_1g25      chitral_ulsw_4bank
================================  =====================  =====================  =====================
Verdict                           PASS, 30 checks        PASS, 29 checks        PASS, 30 checks
Not applicable                    frozen, antenna,       frozen, antenna,       frozen, antenna,
                                  rebuilt, levels        rebuilt, levels,       rebuilt, levels
                                                         faults
Faults                            20 of 20               none listed            20 of 20
Record against runs/signoff.csv   18 of 18               18 of 18               18 of 18
Goals                             11 of 11               11 of 11               11 of 11
Setup, SS, functional / shift     +119.4 / +4,451.6 ps   +33.2 / +4,451.6 ps    +41.7 / +4,454.0 ps
Hold, worst of both modes (FF)    +12.0 ps               +12.0 ps               +12.0 ps
Power, workload at TT             35.12 mW               36.86 mW               34.63 mW
Placed cells / cell area          55,684 / 8,386.6 um2   55,684 / 8,386.6 um2   56,652 / 8,566.5 um2
Die area                          30,255 um2             30,255 um2             31,182 um2
Static IR drop                    0.64%                  0.71%                  0.64%
Lines and branches covered        97.6%, 98.5%           97.6%, 98.5%           97.8%, 98.7%
Mutants, all and control          30 of 30, 18 of 20     30 of 30, 18 of 20     29 of 30, 18 of 20
Router and DRC markers            0 and 0                0 and 0                0 and 0
================================  =====================  =====================  =====================

Power and IR drop rest on the memory power that the limits give, so they
are estimates. The faults of release 1.6's and the derivative's
configurations now include the link reset bench's bad input, a converter
reset that drops ing_ready inside a clk_mac cycle, and the sign-off caught
it in both. The survivors are those of the record: 91 and 97 of the
control draw, and mutant 4 on the derivative (Chitral-ULSW testbench,
section 16.2).

3 Own checks
============

The own checks passed on both layouts, and each rejected its bad inputs:
62 verdict lines for release 1.6 (its clock report, clock gate checks,
hand-off constraints and views, floorplan check, and the own simulations
at both grades' clock ratios) and 42 for the derivative. The link reset
bench passed on both products and at both of release 1.6's clock ratios,
and rejected sim/async_converter_reset.patch in every cut. The lines below
are from the log.

.. code-block:: text

   boundary ss: 316 rows, largest difference -29.320 ps (interface ingest_out setup), allowed +1.5 and -30.0 ps
   boundary ss: 316 rows, largest difference -28.331 ps (port sts_data[21] setup), allowed +1.5 and -30.0 ps
   SCAN PASS: 16 chains flushed in 935 shifts
   SCAN PASS: 16 chains flushed in 990 shifts
   TESTEXIT PASS: case reset_dac after 798 shifts and both resets
   PASS: 10 runs on the netlist agree with the RTL runs: RESULT clk_half E_r + 8, clk_qtr E_r + 8, tx1 at T_s 1 + 2788 and E_r + 0 mod 4, tx0 at T_s 5 + 2784 and E_r + 0 mod 4
   The link reset bench rejects sim/async_converter_reset.patch in every cut.

The first boundary line is release 1.6's, 0.7 ps inside the tolerance; it
stays open (README, section 4).

4 CI
====

CI (.ci/run from a fresh clone of 760f2d1 with an empty home folder)
passed in 519 s (8.7 minutes) beside this run's first sign-off.

5 Not checked
=============

The GDS and SPEF files were not compared with run r27_converter_reset's,
whose dates they carry. The macro access monitor has no four-bank form and
was not run on the derivative.
