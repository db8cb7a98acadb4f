.. ---------------------------------------------------------------------------
.. r09_release.rst : release run of version 1.0
.. ---------------------------------------------------------------------------

==============
r09 release
==============

1 Run
=====

Run r09_release ran ``make signoff`` in a fresh clone of commit b25bafc,
beside the locked limits, with an empty build folder, at 8 threads. The
commit changes no flow input of 08a0dc5, the commit of r08_closure. The run
rebuilt the layout from synthesis to GDS, ran the whole sign-off with its
release bars, and ran the own checks, in 35 minutes in all. The final DEF
is byte for byte that of r08_closure.

The sign-off command passed every check: SIGNOFF PASS, 30 checks passed,
with frozen, antenna, rebuilt and levels not applicable. The lock and goals
checks passed, the record check held all 18 figures to runs/signoff.csv, and
the faults check planted all seven faults of the own checks, the four
release faults among them, and saw each caught. r09_signoff.txt holds its
output. The figures equal those of r08_closure, given in its run record.

Every own check passed on the rebuilt layout and rejected its bad input:
the clock report in both modes at SS, TT and FF, the hand-off constraints
and views, the floorplan check, the scan shift through all 16 chains in 935
shifts, the four-state run and the reset runs over ten seeds, both as
generated and spaced.

2 Other drc draws
=================

The drc check runs the deck on 66 of the die's 330 windows. Four further
draws were run on the layout of r08_closure with
``signoff run signoff/chitral_ulsw.toml --only drc --seed N``, each with an
output folder of its own. Every draw found no marker in a judged rule. The
markers in the rules that stock blocks break too, which the check does not
judge, are counted below.

========  ===============  ========================
Draw      Judged markers   Markers in stock rules
========  ===============  ========================
default   0                33,710
seed 2    0                33,950
seed 3    0                32,338
seed 4    0                33,116
seed 5    0                32,187
========  ===============  ========================

Together the five draws cover at most 330 windows, with overlaps between
draws not counted, so part of the die was not drawn in any of them.
