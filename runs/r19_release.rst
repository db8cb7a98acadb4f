.. ---------------------------------------------------------------------------
.. r19_release.rst : release run of version 1.5
.. ---------------------------------------------------------------------------

=================
Run r19_release
=================

Release 1.5 was rebuilt with ``make signoff`` in a fresh clone of commit
edab3fd, with an empty build folder at 8 threads. The run built release
1.4's layout and signed it off, then built the revision's metal-only ECO on
it and signed that off, each with its own checks. It took 61 minutes from
synthesis to the last own check. Release 1.4's synthesized netlist, final
DEF, netlist and SPEF are byte for byte those of run r16_new_base, and the
revision's synthesized netlist, final DEF, netlist and SPEF those of run
r18_revision. The GDS files differ from those runs' in their time stamps.

Both sign-offs with the release bars passed (runs/r19_signoff.txt). The
table below gives their results.

=====================================  ======================  ======================
Figure                                 chitral_ulsw (1.4)      chitral_ulsw_revision
=====================================  ======================  ======================
Verdict                                PASS, 30 checks         PASS, 31 checks
Not applicable                         frozen, antenna,        antenna, rebuilt,
                                       rebuilt, levels         levels
Frozen                                 -                       17 of 17
Faults                                 19 of 19                1 of 1
Record against runs/signoff.csv        18 of 18                18 of 18
Goals                                  9 of 9                  16 of 16
Setup, SS, functional / shift          +36.2 / +4,458.0 ps     +36.2 / +4,457.7 ps
Hold, worst of both modes (FF)         +14.6 ps                +14.6 ps
Power, workload at TT                  34.787 mW               34.788 mW
Placed cells / standard-cell area      54,433 / 8,124.9 um2    54,433 / 8,124.9 um2
Static IR drop                         0.65%                   0.65%
Router and DRC markers                 0 and 0                 0 and 0
=====================================  ======================  ======================

The own checks of release 1.4 passed and each rejected its bad inputs, as in
run r17_release. The revision's own checks passed: the clock report, the
clock gate checks (worst +135.2 ps of hold at FF), the scan shift (16 chains
in 935 shifts), the floorplan check, the views (LEF abstract equal to
release 1.4's), the layer comparison (V1 to M5 only, M1 mask equal) and its
two planted copies, the spare table's bad role, and the trial of 0x0106
(frozen 17 of 17 and equivalence 6 of 6 on the trial's layout, which is not
signed off otherwise).

The drc check judges 66 of the die's 330 windows in a draw. Four further
draws were run on the revision's layout with ``signoff run
signoff/chitral_ulsw_revision.toml --only drc --seed N``, for N from 2 to
5. Each passed its 3 items with no marker in a judged rule. Which of the
drawn windows held the changed region was not determined.
