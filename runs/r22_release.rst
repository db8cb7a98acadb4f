.. ---------------------------------------------------------------------------
.. r22_release.rst : release run of version 1.6
.. ---------------------------------------------------------------------------

===============
Run r22_release
===============

Release 1.6 was rebuilt with ``make signoff`` in a fresh clone of commit
3f76c0e, with an empty build folder at 8 threads. The run built the layout
once, signed it off at 1.125 GHz and at 1.25 GHz with the release bars,
and ran the own checks. It took 62 minutes from synthesis to the last
own check. Its synthesized netlist, final DEF and netlist are byte for byte
those of run r21_grade, its SPEF differs only in the date line, and its GDS
equals r21_grade's in KLayout's layout comparison (the files differ in
their time stamps).

Both sign-offs with the release bars passed (runs/r22_signoff.txt). The
table below gives their results.

=====================================  ======================  ======================
Figure                                 chitral_ulsw (1.125)    chitral_ulsw_1g25
=====================================  ======================  ======================
Verdict                                PASS, 30 checks         PASS, 29 checks
Not applicable                         frozen, antenna,        frozen, antenna,
                                       rebuilt, levels         rebuilt, levels, faults
Faults                                 19 of 19                none listed
Record against runs/signoff.csv        18 of 18                18 of 18
Goals                                  11 of 11                11 of 11
Setup, SS, functional / shift          +113.1 / +4,482.5 ps    +26.9 / +4,482.5 ps
Hold, worst of both modes (FF)         +12.1 ps                +12.1 ps
Power, workload at TT                  35.081 mW               36.814 mW
Placed cells / standard-cell area      55,189 / 8,236.3 um2    55,189 / 8,236.3 um2
Static IR drop                         0.65%                   0.66%
Lines and branches covered             97.6%, 98.5%            97.6%, 98.5%
Mutants, all and control               30 of 30, 18 of 20      30 of 30, 18 of 20
Router and DRC markers                 0 and 0                 0 and 0
=====================================  ======================  ======================

In both configurations the control survivors are 91 and 97, as in release
1.4. Mutant 18 of the 1.25 GHz configuration, which survived run
r21_grade's sign-off of the grade's first cases, is caught by the grade's
timeline case (Chitral-ULSW testbench, section 14). The 1.25 GHz
configuration lists no fault of its own, since the own checks and their
bad inputs judge the one layout and are listed in the 1.125 GHz
configuration.

The own checks passed on the release's layout, and each rejected its bad
inputs: the clock report and the clock gate checks at the grade's
constraints, the hand-off constraints of both grades and the views, the
floorplan check, the scan shift, the test mode exit, the four-state reset,
the reset phase over ten seeds each, the status unit bench and the memory
gate bench (34 verdict lines of the run's log).

CI (.ci/run from a fresh clone with an empty HOME) passed on commit 3f76c0e
in 12.4 minutes, beside the release run's build.
