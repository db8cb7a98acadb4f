.. ---------------------------------------------------------------------------
.. r17_release.rst : release run of version 1.4
.. ---------------------------------------------------------------------------

=================
Run r17_release
=================

Release 1.4 was rebuilt with ``make signoff`` in a fresh clone of commit
143a44c, with an empty build folder at 8 threads. The run took 35 minutes
from synthesis to the last own check. Its synthesized netlist, final DEF,
netlist and SPEF are byte for byte those of run r16_new_base.

The sign-off with the release bars passed: SIGNOFF PASS, 30 checks, with
frozen, antenna, rebuilt and levels not applicable. Faults passed 19 of
19, the record 18 of 18 against runs/signoff.csv, and the goals 9 of 9.
The main figures are listed below (runs/r17_signoff.txt).

=====================================  ==================
Figure                                 Value
=====================================  ==================
Setup, SS, functional / shift          +36.2 / +4,458.0 ps
Hold, worst of both modes (FF)         +14.6 ps
Power, workload at TT                  34.787 mW
Placed cells / standard-cell area      54,433 / 8,124.9 um2
Static IR drop                         0.65%
Router and DRC markers                 0 and 0
Lines and branches covered             97.6%, 98.5%
Mutants, all and control               30 of 30, 18 of 20
=====================================  ==================

The own checks passed and each rejected its bad inputs: the clock report
(clk_dac 323.8 ps and 53.3 ps of skew at SS), the clock gate checks (worst
+135.2 ps of hold at FF), the hand-off constraints (equal to 0.01 ps), the
views (-27.0 ps at SS and -16.1 ps at FF on the boundary, LEF abstract
equal to release 1.2's), the floorplan check, the scan shift (16 chains in
935 shifts), the test mode exit, the four-state run, the reset phase runs
(ten seeds each, one RESULT), the status unit bench and the memory gate
unit bench.

The drc check judges 66 of the die's windows in a draw. Four further draws
were run on the same layout with ``signoff run signoff/chitral_ulsw.toml
--only drc --seed N``, for N from 2 to 5. Each passed its 3 items with
no marker in a judged rule.
