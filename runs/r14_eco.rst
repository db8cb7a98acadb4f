.. ---------------------------------------------------------------------------
.. r14_eco.rst : record of the OVERFLOW read clear ECO
.. ---------------------------------------------------------------------------

======================================
Run r14_eco: OVERFLOW read clear ECO
======================================

Release 1.3 makes OVERFLOW clear when it is read (Chitral-ULSW interface,
section 4.1), as an ECO on release 1.2's routed layout. The run was made
with ``make eco-final`` at commit 439ac3b on release 1.2's final database,
rebuilt by make from the committed scripts (byte for byte r12_derivative's),
and signed off with ``make eco-signoff-record`` (commit a9543ef records it), which
changes only the ECO's sign-off configuration (faults, frozen list) and
adds the status unit bench. Its report is in r14_signoff.txt.

1 Change
========

The patch eco/rtl.patch gives the parser an output, ``overflow_read``, that
is 1 in the cycle in which the read-back word of a read of 0x23 arises, and
the status unit clears the count in that cycle unless the word finds the
merge queue full. The first form of the patch decoded the read-back from
the parser's status word inside the status unit. Synthesis then built the
merge queue's 128 word bits as enable registers, named ``$_DFFE_PP_``
instead of release 1.2's ``$_DFF_P_``. The sign-off's equivalence check
pairs registers by name with that ending dropped on one side only, and left
the four bits that are constant once written and have no reset
(``u_status.entry[94]``, ``[95]``, ``[126]`` and ``[127]``) undecided. Copying
those four cones as well (86 more cells) did not change that. With the read
taken from the parser, every register keeps its release 1.2 name and kind,
and the check passes.

2 ECO stage
===========

``scripts/eco_cones.py`` walks the cones of the changed registers
(eco/changed_registers.txt: the 16 bits of ``u_status.overflow``) in the
new netlist from their D pins. A net is read from the layout where random
simulation over the shared registers, ports and macros proposes a layout
net, or its complement, and a SAT proof of at most 1,000 conflicts settles
it, so that the layout stays close to the new netlist for the sign-off's
proof, whose budget a node is the same. A first form matched the new
netlist's structure to release 1.2's synthesized netlist. Synthesis had
rebuilt the logic of 8,318 register and macro inputs, so that form copied
480 cells. The script also proves that every other register of the status
unit keeps its next state.

================================  ======================================
Step (checkpoint)                 Result
================================  ======================================
Cones (1_eco.1_cones.odb)         109 gates copied, 7 inverters for
                                  complemented layout nets, 40 layout
                                  nets read; 62 gates swept
Placement (1_eco.2_placed.odb)    new cells legalized in free sites,
                                  every start cell locked
Repair                            start cells and untouched nets held;
                                  21 new cells sized, 3 design rule and
                                  6 setup buffers on the new nets
Routing (1_eco.3_global.odb,      180 nets routed again, 0 router
1_eco.4_routed.odb, 1_eco.odb)    markers after 4 iterations
FF session (2_repair_1_fast)      hold 8.5 to 15.0 ps, 2 hold
                                  buffers
SS session (2_repair_2_slow)      1 design rule buffer, 1 new cell
                                  resized
================================  ======================================

The first trial repaired with only the start cells held: repair_design then
buffered 101 start nets whose global-route estimates it read as slew misses
and that extraction passes. Holding every untouched net left one buffer. No
flop was added: the count's registers keep their cells, clock leaves and
places on scan chains.

The [frozen] check of the sign-off gives the changes against release 1.2's
final DEF: 128 cells added, 62 removed (the swept gates, each listed under
except), none resized or moved, and 250 nets routed again. The clock trees,
pins, pin order and outline pass unchanged. Global routing of the nets
that the ECO routes again, around the kept wires (``make congestion`` on
1_eco.2_placed.odb), ends with no overflow: demand 571 tracks on M2 to M7.

3 Figures
=========

The table below compares the sign-off figures with release 1.2's (run
r12_derivative).

==============================  ==============  ==============
Figure                          Release 1.2     r14_eco
==============================  ==============  ==============
Setup, SS, functional mode      +24.9 ps        +24.9 ps
Setup, SS, shift mode           +4,468.5 ps     +4,468.5 ps
Hold, FF, both modes            +14.4 ps        +14.4 ps
Power, TT workload              42.070 mW       42.071 mW
Placed cells                    53,923          53,989
Standard-cell area              8,050.7 um2     8,055.6 um2
Wire length                     265,108 um      265,460 um
Vias                            458,105         458,883
Static IR drop                  1.21%           1.21%
Sign-off clock skew figure      33.6 ps         33.6 ps
Router and DRC markers          0 and 0         0 and 0
DRC stock markers (not judged)  34,208          34,209
Cells added, removed, moved     .               128, 62, 0
Nets routed again               .               250
==============================  ==============  ==============

The worst paths of the layout are release 1.2's (chain 1's NCO sine sums
for setup, a scan shift path for hold). The clock report is release 1.2's
but for one crossing pair, clk_qtr to clk_dac at SS, 29.8 ps against 29.5.
``make eco-paths`` gives the worst paths into the changed registers and
through the ECO's cells:

==========  ==========================  =========  =========
Corner      Path                        Setup      Hold
==========  ==========================  =========  =========
SS, func    into u_status.overflow      +124.6 ps  +59.2 ps
FF, func    into u_status.overflow      +433.9 ps  +23.8 ps
SS, shift   into u_status.overflow      +7.1 ns    +60.3 ps
==========  ==========================  =========  =========

The worst setup path into the count starts at the converter release flag
in clk_dac, and the worst hold path is the count's own bit through its new
logic.

.. image:: ../doc/eco_layout.png
   :width: 320
   :alt: the ECO's cells in red in the whole layout

.. image:: ../doc/eco_region.png
   :width: 320
   :alt: the ECO's cells in red in their region

The ECO's 128 cells lie between 22.5 and 59.6 um in x and 44.4 and 73.9 um
in y, beside the status unit, in the west half of the L.

4 Checks and what was not checked
=================================

The ECO's configuration passed the whole sign-off with --record (30 checks,
record written; faults 2 of 2), and ``make eco-own-checks`` passed: clock
trees within limits at every corner, the scan shift through all 16 chains
with release 1.2's lengths (677 to 679 flops, 935 shifts), the floorplan
check, the hand-off views against the flat layout (boundary -27.0 ps at SS,
-16.2 ps at FF), the abstract equal to release 1.2's byte for byte, and the
status unit bench, which fails on each of four planted faults.

Not checked: the new cones were copied and proved at the slow corner's
libraries only, since functions do not depend on the corner; the rtl
check rests 902 of 33,407 points on random cycles, as in release 1.2; the
drc check's default draw covered 66 of 330 windows, and no further seed
was drawn on this layout.
