.. ---------------------------------------------------------------------------
.. r13_release.rst : release run of version 1.2
.. ---------------------------------------------------------------------------

==============
r13 release
==============

1 Run
=====

Run r13_release ran ``make signoff`` in a fresh clone of commit 42cb834,
beside the locked limits, with an empty build folder, at 8 threads. The
commit changes no flow input of 39106ef, the layout commit of
r12_derivative. The run rebuilt the layout from synthesis to GDS, ran the
whole sign-off with its release bars, and ran the own checks, in 37 minutes
in all, beside drc draws of r12_derivative and a CI run. The synthesized netlist and
the final DEF are byte for byte those of r12_derivative.

The sign-off command passed every check: SIGNOFF PASS, 30 checks passed,
with frozen, antenna, rebuilt and levels not applicable. The lock and goals
checks passed, the die-area goal of at most 30,300 um2 among them, the
record check held all 18 figures to runs/signoff.csv, and the faults check
planted all eleven faults of the own checks, the five release faults among
them, and saw each caught. tb/pending's rows at that commit, the second
mutant draw's survivor 5 and the starting utilization that release 1.2
closes, are rows of the project's own and did not hold the release.
r13_signoff.txt holds the command's output. The figures equal those of
r12_derivative, given in its run record.

Every own check passed on the rebuilt layout and rejected its bad inputs:
the clock report in both modes at SS, TT and FF, the hand-off constraints
and views (boundary within -27.0 ps at SS and -16.2 ps at FF), the
floorplan check, the scan shift through all 16 chains in 935 shifts, the
test mode exit after a scan load and both resets, the four-state run with
its four bad inputs, and the reset runs over ten seeds, both as generated
and spaced, with the same RESULT lines as release 1.1.

The commits after 42cb834 that land with release 1.2 change documents,
records and the open items of tb/pending, none of which the build reads,
and add the parser copy trial's RTL change as a patch under runs/. Two
change code without changing a result. 30504a4 moves the stimulus players'
link operations into the benches' common file, after which ``make
own-sims`` gave the same results. 1970915 shortens the tree stage's memory
and latch steps, after which the layout rebuilt from the placed database
gave the tree, routed and final DEF, the netlist and the parasitics of
r12_derivative byte for byte; the sign-off was not run again on it.
