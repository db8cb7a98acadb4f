.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

1 Table
=======

Each run below was made with ``make`` at the commit given, at 8 threads. WNS
and TNS are slow-corner (SS) setup in the functional mode, with scan flops,
clock gates, 5% derates and the specification's uncertainty on every clock;
before the clock tree they rest on ideal clocks and placement estimates.
From r04 on, WNS, hold (the worst of both modes at SS and FF), DRC (router
markers and the layout deck), area and cells are the sign-off command's
figures on the routed layout, and overflow is that of global routing. From
r12a on, overflow is the total of ``make congestion``, which routes the
global route stage's first route again from that run's repaired database
(rebuilt at its commit for r12a and r12c); for r14_eco, it routes the
nets that the ECO routes again from its placed checkpoint; for r18_revision
and r18_trial it is that of the scratch route of the changed nets. Area is
the standard-cell area without macros, taps and fill. Cells are placed cells
without taps and fill from r04 on, and with taps before.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01_first_rtl
     - 23c8a2b
     - detailed placement
     - -167.7
     - -167.7
     - not run
     - 0.099
     - not routed
     - 10,174
     - not recorded
   * - r02_release_bound
     - 4fa6178
     - detailed placement
     - +30.1
     - 0
     - not run
     - 0.099
     - not routed
     - 10,184
     - 70,470
   * - r03_fd_taps_4
     - d6c919c
     - detailed placement
     - +14
     - 0
     - not run
     - not recorded
     - not routed
     - not recorded
     - 59,188
   * - r04_first_route
     - d17199f
     - GDS, whole sign-off
     - +39.0
     - 0
     - +13.9
     - 0
     - 0
     - 8,415
     - 57,682
   * - r05_crossings
     - 1d0613a
     - GDS, whole sign-off
     - +40.2
     - 0
     - +13.7
     - 0
     - 0
     - 8,409
     - 57,594
   * - r06_port_buffers
     - 7767d60
     - GDS, whole sign-off
     - +44.9
     - 0
     - +13.6
     - 0
     - 0
     - 8,413
     - 57,641
   * - r07_release
     - b949d95
     - ``make signoff`` from an empty build folder
     - +44.9
     - 0
     - +13.6
     - 0
     - 0
     - 8,413
     - 57,641
   * - r08_closure
     - 08a0dc5
     - GDS, whole sign-off with ``--record``
     - +35.4
     - 0
     - +11.3
     - 0
     - 0
     - 8,852
     - 63,428
   * - r09_release
     - b25bafc
     - ``make signoff`` from an empty build folder, ``--release``
     - +35.4
     - 0
     - +11.3
     - 0
     - 0
     - 8,852
     - 63,428
   * - r10_area_recovery
     - f2c34fc
     - GDS, whole sign-off with ``--record``
     - +44.0
     - 0
     - +4.1
     - 0
     - 0
     - 8,052
     - 53,990
   * - r11_release
     - 29b70a4
     - ``make signoff`` from an empty build folder, ``--release``
     - +44.0
     - 0
     - +4.1
     - 0
     - 0
     - 8,052
     - 53,990
   * - r12a_outline
     - c260894
     - GDS on the new outline with release 1.1's flow; clock and buffer
       reports only
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
     - 55,828
   * - r12c_clocks
     - c24160f
     - GDS; sign-off slack and clocks only
     - +42.1
     - 0
     - +7.2
     - 0
     - not run
     - not run
     - 55,710
   * - r12_derivative
     - 39106ef
     - GDS, whole sign-off with ``--record``
     - +24.9
     - 0
     - +14.4
     - 0
     - 0
     - 8,051
     - 53,923
   * - r13_release
     - 42cb834
     - ``make signoff`` from an empty build folder, ``--release``
     - +24.9
     - 0
     - +14.4
     - 0
     - 0
     - 8,051
     - 53,923
   * - r14_eco
     - 439ac3b
     - ECO of release 1.3 on r12_derivative's routed database, GDS,
       whole sign-off of the ECO's configuration with ``--record``
     - +24.9
     - 0
     - +14.4
     - 0
     - 0
     - 8,056
     - 53,989
   * - r15_release
     - a9543ef
     - ``make signoff`` from an empty build folder, both configurations
       with ``--release``
     - +24.9
     - 0
     - +14.4
     - 0
     - 0
     - 8,056
     - 53,989
   * - r16a_gated
     - 5a922a3 with a trial tree stage
     - GDS, sign-off slack, placement, power and clocks
     - +42.8
     - 0
     - +14.5
     - not recorded
     - not run
     - 8,085
     - 54,094
   * - r16d_spares
     - d909a65 with the tree stage of edc7aef
     - GDS, sign-off slack, placement, power, clocks, electrical, structure
     - +35.1
     - 0
     - +14.4
     - not recorded
     - not run
     - 8,135
     - 54,593
   * - r16_new_base
     - 3af021c
     - GDS, whole sign-off with ``--record``
     - +36.2
     - 0
     - +14.6
     - 0
     - 0
     - 8,125
     - 54,433
   * - r17_release
     - 143a44c
     - ``make signoff`` from an empty build folder with ``--release``
     - +36.2
     - 0
     - +14.6
     - 0
     - 0
     - 8,125
     - 54,433
   * - r18_revision
     - 6e10d7a
     - metal-only ECO to GDS, whole sign-off with ``--record``
     - +36.2
     - 0
     - +14.6
     - 0
     - 0
     - 8,125
     - 54,433
   * - r18_trial
     - bfde583
     - later value 0x0106 by tie pins on r18_revision, frozen and equiv
       checks only
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
     - not run
   * - r19_release
     - edab3fd
     - ``make signoff`` from an empty build folder with ``--release``, both
       configurations
     - +36.2
     - 0
     - +14.6
     - 0
     - 0
     - 8,125
     - 54,433
   * - r20_trial
     - b610abb
     - GDS at the 1.25 GHz grade's constraints, flow's timing on the
       sign-off's parasitics, no sign-off
     - +20.2 (1.25 GHz)
     - 0
     - +15.0
     - not run
     - not run
     - not recorded
     - 55,510
   * - r21a_tx
     - fbd6821
     - GDS, flow's timing on the sign-off's parasitics, no sign-off
     - +30.9 (1.25 GHz)
     - 0
     - +12.1
     - not run
     - not run
     - not recorded
     - 55,700
   * - r21b_hold
     - 5666506
     - GDS, flow's timing on the sign-off's parasitics, no sign-off
     - +29.9 (1.25 GHz)
     - 0
     - +12.1
     - not run
     - not run
     - not recorded
     - 55,383
   * - r21_grade
     - 90c738c
     - GDS, whole sign-off of both grades with ``--record``
     - +26.9 (1.25 GHz), +113.1 (1.125 GHz)
     - 0
     - +12.1
     - 0
     - 0
     - 8,236
     - 55,189
   * - r22_release
     - 3f76c0e
     - ``make signoff`` from an empty build folder with ``--release``, both
       grades
     - +26.9 (1.25 GHz), +113.1 (1.125 GHz)
     - 0
     - +12.1
     - 0
     - 0
     - 8,236
     - 55,189
   * - r23_4bank_trial
     - f894fb7
     - detailed placement of the four-bank derivative at 1.125 GHz, at 4
       threads
     - +13.2
     - 0
     - not run
     - 0, on the placed database
     - not routed
     - 8,387
     - 55,201
   * - r24_4bank_pass
     - 41e6147
     - GDS of the four-bank derivative, whole sign-off without the record
     - +42.1
     - 0
     - +11.4
     - 0
     - 0
     - 8,551
     - 56,559
   * - r25_4bank_record
     - 5dfc251
     - whole sign-off of the derivative with ``--record`` on
       r24_4bank_pass's layout
     - +42.1
     - 0
     - +11.4
     - 0
     - 0
     - 8,551
     - 56,559
   * - r26_release
     - 6a452d8
     - ``make signoff`` from an empty build folder with ``--release``:
       both layouts, three configurations; release 1.6 / derivative
     - +26.9 (1.25 GHz), +113.1 (1.125 GHz) / +42.1
     - 0 / 0
     - +12.1 / +11.4
     - 0 / 0
     - 0 / 0
     - 8,236 / 8,551
     - 55,189 / 56,559
   * - r27_converter_reset
     - 2696c07
     - both layouts again after the converter reset repair, whole
       sign-off of the three configurations with ``--record``; release
       1.6 / derivative
     - +33.2 (1.25 GHz), +119.4 (1.125 GHz) / +41.7
     - 0 / 0
     - +12.0 / +12.0
     - 0 / 0
     - 0 / 0
     - 8,387 / 8,566
     - 55,684 / 56,652
   * - r28_release
     - 760f2d1
     - ``make signoff`` from an empty build folder with ``--release``:
       the second issue, both layouts byte for byte as r27, three
       configurations; release 1.6 / derivative
     - +33.2 (1.25 GHz), +119.4 (1.125 GHz) / +41.7
     - 0 / 0
     - +12.0 / +12.0
     - 0 / 0
     - 0 / 0
     - 8,387 / 8,566
     - 55,684 / 56,652

2 Records
=========

The runs that decided something have a run record of their own, named
after the run.

============================  ==============================================
Run                           Subject
============================  ==============================================
r02_release_bound             The converter release flag's crossing from
                              clk_dac into clk_mac gets its bound.
r04_first_route               The first routed layout and its whole sign-off
                              run; port buffers and crossings fail.
r06_port_buffers              Every port buffered and the crossings listed;
                              the whole sign-off run on the final layout.
r08_closure                   Skew traced and closed in both modes at every
                              corner, the flow's hold brought to the
                              sign-off's, design rule limits, balanced scan
                              chains, better bench tests; the worst paths.
r09_release                   Release run of version 1.0 from a fresh clone,
                              and four further drc draws.
r10_area_recovery             Release 1.1's layout: data registers without
                              reset, placement and setup repair without
                              buffers, a planned scan enable tree; cells,
                              area, power, buffers and paths before and
                              after.
r11_release                   Release run of version 1.1 from a fresh clone.
r12_derivative                Release 1.2's derivative outline: the L sized
                              again for 54%, clock insertion and skew traced
                              and fixed, memories clocked ahead, the ECO's
                              hold margin and leakage swaps, the parser copy
                              trial; trial builds and worst paths.
r13_release                   Release run of version 1.2 from a fresh clone.
r14_eco                       Release 1.3's ECO: the OVERFLOW read clear's
                              cones copied into release 1.2's routed layout;
                              the patch's two forms, cone trials, frozen
                              figures and the paths through the new cones.
r15_release                   Release run of version 1.3 from a fresh clone.
r16_new_base                  Release 1.4's new base: trial builds of the
                              memory clock gates and spare cells, power
                              before and after, gate checks, clock trees,
                              the flow against the sign-off on the worst
                              paths, the parser's design rule buffers.
r17_release                   Release run of version 1.4 from a fresh clone.
r18_revision                  Release 1.5's metal-only ECO: the REVISION
                              register mapped onto release 1.4's spares,
                              three trial mappings, the layers changed,
                              timing and paths, and a later value set by
                              tie pins alone (r18_trial).
r19_release                   Release run of version 1.5 from a fresh clone.
r20_trial                     The 1.25 GHz grade's trial: the flow's
                              extraction brought to the sign-off's, the
                              worst paths by class at placement, global
                              route and routing, the bench at 0.8 ns.
r21_grade                     Release 1.6's layout: the output register
                              leaves, the hold buffers, the parser's write
                              data trees, paths, clocks and power at both
                              grades, with builds r21a_tx and r21b_hold.
r22_release                   Release run of version 1.6 from a fresh clone.
r23_4bank_trial               The four-bank derivative's trial at placement:
                              outline, paths by class, congestion, the
                              memory clock gates, and release 1.6 rebuilt
                              byte for byte by the shared scripts.
r24_4bank_pass                The four-bank derivative's first full pass,
                              RTL freeze and outline, and release 1.6
                              rebuilt byte for byte at the same commit.
r25_4bank_record              The derivative's record written on
                              r24_4bank_pass's layout; the clk_dac tree,
                              hold at FF and the memory estimates read.
r26_release                   Release run of version 1.7 from a fresh clone:
                              both layouts and all three configurations.
r27_converter_reset           Both layouts built again after the converter
                              reset repair, signed off with the record,
                              with the own checks and the link reset
                              bench.
r28_release                   Release run of the second issue of 1.6 and
                              1.7 from a fresh clone.
============================  ==============================================
