.. ---------------------------------------------------------------------------
.. r15_release.rst : release run of version 1.3
.. ---------------------------------------------------------------------------

==============
r15 release
==============

Run r15_release ran ``make signoff`` in a fresh clone of commit a9543ef,
beside the locked limits, with an empty build folder, at 8 threads. It
rebuilt release 1.2's layout from synthesis to GDS, ran its whole sign-off
with the release bars and its own checks, then applied the ECO's patches to
a copy, synthesized it, ran the ECO stages on that layout and did the same
for the ECO in its own configuration. It took 49 minutes in all, beside a
CI run. The synthesized netlists, the final DEFs, netlists and parasitics
of both layouts, and the ECO's patch, are byte for byte those of
r12_derivative and r14_eco.

Both configurations passed with the release bars. Release 1.2's: SIGNOFF
PASS, 30 checks, 11 of 11 faults caught, record 18 of 18, as in
r13_release. The ECO's: SIGNOFF PASS, 31 checks, with antenna, rebuilt and
levels not applicable, the frozen check against release 1.2's final DEF,
its goals (cells added, nets routed again, no start cell moved, setup,
hold and power), both faults caught and the record held to runs/signoff.csv.
r15_signoff.txt holds the ECO configuration's output.

Every own check passed on both layouts and rejected its bad inputs:
release 1.2's as in r13_release, and on the ECO's layout the clock report,
the scan shift through all 16 chains, the floorplan check, the hand-off
views with the abstract equal to release 1.2's byte for byte, and the
status unit bench with its four planted faults.

CI (.ci/run in a fresh clone with an empty HOME) passed at the same commit
in 712 s.

Two commits after a9543ef change code. c768450 holds the start cells and
nets of both ECO scripts with one pair of procs, which also gives back the
base's dont_touch marks on 18 clock and scan enable cells that the cone
stage had cleared in its database. 2140203 drops a line keyword of the cone
script that no input uses. Rebuilt from release 1.2's final database after
them, the ECO's patch, stage and repair DEFs, final DEF, netlist and
parasitics are byte for byte those of this run (the GDS differs only in its
time stamps), and ``make eco-own-checks`` passed; the sign-off was not run
again.
