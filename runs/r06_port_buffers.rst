.. ---------------------------------------------------------------------------
.. r06_port_buffers.rst : final layout and its whole sign-off
.. ---------------------------------------------------------------------------

===================
r06 port buffers
===================

1 Runs
======

Two layouts followed r04_first_route, each rebuilt from the floorplan at
8 threads and each signed off in full in about 20 minutes.

r05_crossings, at commit 1d0613a, buffered the inputs, let no scan chain end
on a synchronizer stage, and listed the crossings. The crossings check then
passed and the electrical check still failed, on 35 ports: ing_ready,
sts_valid and sts_data, whose registers had lost their port buffers, and
scan_en, which the port buffering leaves out because the functional mode
holds it by case analysis.

r06_port_buffers, at commit 7767d60, buffers the outputs as well and puts a
buffer of its own, held from removal, on scan_en at its pin. The sign-off
command passed every check on it: SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. The run
wrote runs/signoff.csv. r06_signoff.txt holds its output.

2 Figures
=========

The sign-off figures of r06_port_buffers are given below.

===============================  ==================
Figure                           Value
===============================  ==================
Setup slack, func SS             +44.9 ps
Setup slack, shift SS            +5,719.7 ps
Hold slack, worst (FF)           +13.6 ps
Router markers, DRC markers      0, 0
Placed cells                     57,641
Logic cells, registers           53,116, 10,855
Standard-cell area               8,413 um2
Utilization of the core          47.1%
Wire length                      277,516 um
Power (TT, workload)             42.3 mW
Leakage                          1.32 mW
Static IR drop                   1.23% (8.6 mV)
Clock latency                    271.1 ps
Clock skew (sign-off figure)     84.8 ps
Clock slew                       24.6 ps
Port skew                        59.1 ps
Lines, branches covered          97.7%, 98.6%
Mutants caught, all, control     86.7%, 85.0%
===============================  ==================

The project's clock report on the same layout, at SS on extracted wires
without derates, gives the figures below.

===============================  ==================  =============
Figure                           Value               Target
===============================  ==================  =============
clk_dac insertion                289.1 ps            350 ps
clk_half insertion               298.6 ps            420 ps
clk_qtr insertion                284.8 ps            420 ps
clk_mac insertion                139.4 ps            none
Skew within a clock, worst       40.7 ps (clk_half)  80 ps
Skew at crossing pairs, worst    28.5 ps             80 ps
===============================  ==================  =============

The sign-off command's clock skew figure of 84.8 ps is its own measure and
is held to no limit of its own. It is not the project's skew within one clock
at SS, and how it is formed was not traced, so the 80 ps target is met by
the project's definition only.

3 Flow
======

The routed ECO stage found hold misses of up to 8.1 ps at FF in the flow's
own two-corner timing and mended them with hold buffers and an incremental
route. As in r04_first_route, the flow's two-corner figures stay more
pessimistic than the sign-off's on divided clocks.

4 Rebuild
=========

Run r07_release ran ``make signoff`` in a fresh clone at commit b949d95, which
changes no flow input of 7767d60, from an empty build folder, in 32 minutes
at 8 threads. It rebuilt the same layout, and the sign-off command passed it
with the same figures and with its record check held to runs/signoff.csv
(SIGNOFF PASS, 28 checks passed). The clone had no locked limits beside it,
so its lock check had nothing to compare; the lock passed in r06. The clock
report, the floorplan check and the own simulations passed again, and each
rejected its bad input.
