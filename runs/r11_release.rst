.. ---------------------------------------------------------------------------
.. r11_release.rst : release run of version 1.1
.. ---------------------------------------------------------------------------

==============
r11 release
==============

1 Run
=====

Run r11_release ran ``make signoff`` in a fresh clone of commit 29b70a4,
beside the locked limits, with an empty build folder, at 8 threads. The
commit changes no flow input of f2c34fc, the layout commit of
r10_area_recovery. The run rebuilt the layout from synthesis to GDS, ran
the whole sign-off with its release bars, and ran the own checks, in 35
minutes in all. The synthesized netlist and the final DEF are byte for byte
those of r10_area_recovery.

The sign-off command passed every check: SIGNOFF PASS, 30 checks passed,
with frozen, antenna, rebuilt and levels not applicable. The lock and goals
checks passed, the record check held all 18 figures to runs/signoff.csv, and
the faults check planted all seven faults of the own checks, the four
release faults among them, and saw each caught. tb/pending's one row, the
second mutant draw's survivor 5, is a row of the project's own and did not
hold the release. r11_signoff.txt holds the command's output. The figures
equal those of r10_area_recovery, given in its run record.

Every own check passed on the rebuilt layout and rejected its bad inputs:
the clock report in both modes at SS, TT and FF, the hand-off constraints
and views (boundary within -27.1 ps at SS and -16.2 ps at FF), the
floorplan check, the scan shift through all 16 chains in 935 shifts, the
four-state run with its four bad inputs, and the reset runs over ten seeds,
both as generated and spaced, with the same RESULT lines as release 1.0.

The commits after 29b70a4 that land with release 1.1 change documents,
records, tools/README.rst and a comment of the Makefile, none of which the
build reads, and add to tb/pending a row of the project's own for the
starting utilization, which the sign-off does not judge.

2 Not run
=========

The drc check ran its default draw of 66 of the die's 330 windows. The
further draws that release 1.0 ran (seeds 2 to 5) were not repeated on this
layout.
