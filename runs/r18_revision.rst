.. ---------------------------------------------------------------------------
.. r18_revision.rst : run record of release 1.5's metal-only ECO
.. ---------------------------------------------------------------------------

===================
Run r18_revision
===================

Release 1.5 adds the read-only REVISION register at 0x25 (Chitral-ULSW
interface, section 4.2) to release 1.4's routed layout by a change in the
metal and via layers alone. Release 1.4's final database was rebuilt with
``make final`` at 8 threads from the committed scripts, and its final DEF
came out byte for byte as run r16_new_base's (sha256 e2b9f06be6c00565).
The patched copy was synthesized as the base is, the change was mapped onto
the spare cells and routed by the flow's ECO tools (``make revision-final``,
flow of commit 6e10d7a), and the result was signed off with ``make
revision-signoff-record`` (runs/r18_signoff.txt): SIGNOFF PASS, 29 checks,
goals 16 of 16. Later commits up to bfde583 change only the database's port
order and the own checks, and leave the final DEF, GDS, netlist and SPEF
byte for byte as they were. The release run is run r19_release.

1 Mapping
=========

Each bit of the read-back word was found in the layout by simulation, as
the one net that shows CH0_FREQ and CH1_FREQ at their addresses and reads 0
at unknown ones, and each was the output of a gate of the read-back
multiplexer. The change enters through an input of that gate that is a term
of its output, taken from the gate's Liberty function, and so the bit
becomes old or (select and tie). The select is decoded in cluster 46 from
the net that holds addresses 0x20 to 0x2F (an AND4 of the layout) and four
address bit nets, and a spare buffer drives it to the six bit clusters. The
mapping report (build/chitral_ulsw_revision/reports/spare_map.rpt) gives
every spare with its distance to the pins that it joins; its bit lines read
as follows.

::

    read-back bit  0: net _037635_ (true) of _079553_ OR5x1_ASAP7_75t_R; the change
      enters at pin C from net _025595_ (or, wiring up to M3), candidates 1
    select decode in cluster 46, literals a0 net19564, a1 _012936_, a2 _012937_, a3 _012938_
    bit  0: value 1, AO22 template in cluster 49, load _079553_ C moves to revision_bit_0
    bit  8: value 1, AO22 template in cluster 44, load _079572_ B moves to revision_bit_8
    bit 13: value 0, AO22 template in cluster 48, load _090279_ B moves to revision_bit_13
    proof: 64 registers behind the change proved equal to the new netlist, 12 of them
      differ from the start layout
    spares used 52, new nets 52, loads moved 16, sum of distances 235.4 um

The 64 registers are the status unit's four merge queue entries, bits 15:0.
Twelve of them change, bits 8, 2 and 0 of each entry, which the value's
ones set; the others are proved unchanged with their new gates in place.
The table below gives the bits by template.

=========  ======================================  ===========================
Template   Gates                                   Bits
=========  ======================================  ===========================
AO22       one AO22x1                              0, 2, 5, 8, 13, 15
AOI21      AOI21x1 and an inverter                 1, 3, 4, 9, 12
OAI21      OAI21x1 and an inverter                 6, 7, 10, 11, 14
=========  ======================================  ===========================

Four bits (11 to 14) read their term through a spare buffer of a nearer
cluster, since their terms' drivers are OAI22xp5 cells 10 to 15 um from the
cluster that took them. The spares in use are 52: 5 for the decode and its
driver, 11 inverters for each cluster's select and complement, 6 high ties,
26 bit gates and 4 repeaters (Chitral-ULSW floorplan, section 8.5).

2 Trials
========

Three mappings were routed and timed before this one, each from the same
synthesized netlist and start layout. The figures are the flow's final
stage and the layer comparison (``make gds-layers``), and for the third the
sign-off's frozen check as well.

==================================  ===========  ==============  ========================================
Mapping                             Worst slew   Layers changed  Outcome
==================================  ===========  ==============  ========================================
Read-back nets cut at their load,   313.4 ps     V1 to M7        the select on one NOR2x1 to 11 pins,
one select net                                                   the address nets on hold buffers
Selects buffered in each cluster,   251.7 ps     V1 to M7        read-back drivers (AOI211xp5) far from
read-back nets cut at their load                                 the clusters; the read-back nets
                                                                 routed again lost their M6 and M7
                                                                 wire: V5 -40, M6 -85, V6 -16, M7 -24
                                                                 shapes, frozen layers V5 to M7 failed
Change entered at a term input      176.9 ps     V1 to M5        three OAI22xp5 terms 10 to 15 um from
                                                                 their cluster, 161.7 to 176.9 ps
This run: repeaters for far weak    met          V1 to M5        every check and goal met
terms, lightest template first
==================================  ===========  ==============  ========================================

In each the slew misses were on data pins, against the 160 ps limit of
the constraints, at SS only. The second trial showed that a net whose pins
change loses all of its wiring and is routed again on M2 to M5, so only
nets whose wiring already stays below M6 may change: the term nets of the
read-back gates stay on M2 to M4.

3 What changed
==============

The sign-off's frozen check passed 17 of 17 items against release 1.4's
final DEF: ports, pins, pin order, outline, placement, base layers and
clock tree unchanged, and layers V5 to Pad unchanged. Its figures are 0
cells added, removed, resized or moved and 79 nets routed again (52 new
nets, 16 term nets, the address and cube nets and the tie nets of the used
clusters). The layer comparison of the revision's GDS with release 1.4's
(build/chitral_ulsw_revision/reports/gds_layers.rpt) reads as follows.

::

    Layer         GDS          Removed     Added  Planned  Result
    M1            19/0              96       148  no       mask equal
    M2            20/0             346       637  yes      planned
    V1            21/0              96       148  yes      planned
    V2            25/0              82       232  yes      planned
    M3            30/0             161       644  yes      planned
    V3            35/0              15       179  yes      planned
    M4            40/0              30       405  yes      planned
    V4            45/0               3        76  yes      planned
    M5            50/0               5       115  yes      planned
    Cell instances  0 removed, 0 added

M1 has shapes changed only as the M1 enclosures of the V1 vias on cell pins,
which lie inside the pins, so its mask is unchanged. V5 and every layer
above are unchanged. The wire grew by 420 um, from 276,020 to 276,440 um.

4 Timing and power
==================

The table below gives the sign-off's figures of release 1.4 (run
r16_new_base) and of this run.

=============================  ===================  ===================
Figure                         Release 1.4          Release 1.5
=============================  ===================  ===================
Setup, functional, SS/TT/FF    +36.2/+178.0/+244.9  +36.2/+178.0/+244.9
Setup, shift, SS               +4,458.0 ps          +4,457.7 ps
Hold, worst (FF)               +14.6 ps             +14.6 ps
Power, workload, TT            34.787 mW            34.788 mW
Clock gate checks, worst       +135.2 ps (hold FF)  +135.2 ps (hold FF)
clk_qtr insertion, skew (SS)   309.9, 24.4 ps       310.7, 25.0 ps
Crossing skew (SS)             24.2 ps              24.8 ps
IR drop                        0.65%                0.65%
=============================  ===================  ===================

The worst paths of the functional mode are elsewhere and unchanged. The
worst shift path lost 0.3 ps and the clk_qtr figures moved by under 1 ps
with the coupling of the new wires, and the other clock figures by 0.1 ps
or less. The worst paths through the used
spares (build/chitral_ulsw_revision/reports/spare_paths_*.rpt, ``make
revision-paths``) are a setup path of +2,354.8 ps at SS from the address
register to an entry register, and a hold path of +114.8 ps at FF from
CH1_FREQ bit 10 to an entry register, whose hold was +98.1 ps in release
1.4. The hold path reads as follows.

::

    u_config.frequency[42]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    205.7
    _068825_/Y (OAI22xp5_ASAP7_75t_R)                           221.0
    spare_44_NAND2x1_1/Y (NAND2x1_ASAP7_75t_R)                  226.3
    spare_44_OAI21x1_0/Y (OAI21x1_ASAP7_75t_R)                  232.0
    _086690_/Y (OR4x1_ASAP7_75t_R)                              266.1
    u_status.entry[106]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)          297.2
    114.8   slack (MET)

The pictures doc/revision_layout.png and doc/revision_region.png show the
used spares in red in the whole layout and in the region of the status,
configuration, parser and cutover units.

5 A later value by metal alone
==============================

``make revision-trial`` set REVISION to 0x0106 on a copy of this layout. The
tie table moved two tie pins, bit 0 from its cluster's high net to its low
net and bit 1 from low to high, and the flow's ECO tools routed the two tie
nets again. The layer comparison against this run's GDS found M2 -19 +19,
V1 -5 +5, V2 -4 +4 and M3 -6 +6 shapes, M1 mask equal and base layers equal.
The sign-off's frozen check against this run's DEF passed 17 of 17 items
(0 cells added, removed, resized or moved, 2 nets routed again), and its
equivalence check proved the result equal to a synthesized copy of the RTL
at 0x0106 (6 of 6). The trial's layout is not signed off otherwise and is
not released.

6 What was not checked
======================

The drc check judges a draw of windows, and four further draws of the
revision's layout passed (run r19_release); no draw was steered to the
changed region.

The own simulations of release 1.4 (four-state reset, reset phase, test
mode exit, status unit and memory gate benches) were not run on the patched
RTL, whose change lies in the read-back multiplexer. The trial's layout was
judged by the frozen and equivalence checks alone, and a value of 0x0200
(four pin moves) was not tried. A new base layout built from the patched
RTL would fold the constant and leave no bit gates; that was not built.
