.. ---------------------------------------------------------------------------
.. r25_4bank_record.rst : run record of the derivative's closure reading
.. ---------------------------------------------------------------------------

====================
Run r25_4bank_record
====================

Run r24_4bank_pass's routed database of the four-bank derivative (commit
41e6147) was read again against the release goals and the targets that the
project's own scripts measure, and the sign-off command ran on it once more
with every check and ``--record`` (``signoff run
signoff/chitral_ulsw_4bank.toml --record``, in a fresh clone of commit
5dfc251, which adds the locked outline goal). Nothing in the layout
changed, since every figure below is within its goal on that database.
The excerpt of the sign-off's output is runs/r25_signoff.txt.

1 Sign-off with the record
==========================

The run took 2,078 s beside other jobs. Every check passed but the record,
which wrote the derivative's 16 figures into runs/signoff.csv and then
failed only because the open item that it had to replace was still in
tb/pending. That row is removed in the same commit as the figures. The lock
check was not applicable in the clone, which had no lock beside it. The
goals check passed 11 of 11 items, the two outline goals among them.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  goals        11 of 11 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row chitral_ulsw_4bank:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

The figures, beside the derivative's goals, are given below. The die area
is that of the rectangle around the L.

==============================  ================  ==========================
Figure                          r25_4bank_record  Goal
==============================  ================  ==========================
Setup, SS, func                 +42.1 ps          at least +30 ps
Hold, FF                        +11.4 ps          at least +10 ps
Power, workload at TT           34.58 mW          at most 35.5 mW
Placed cells                    56,559            at most 57,500
Die area                        31,182 um2        at most 31,182 um2 (own),
                                                  31,230 um2 (locked)
Replay latency / mismatch       55 / 0            55 exactly / 0
Standard-cell area              8,551.2 um2       none set
Synthesized cells               52,434            none set
==============================  ================  ==========================

2 The clk_dac tree
==================

The flow's final report at SS reads clk_dac from 266.5 to 345.8 ps, a
spread of 79.3 ps. That report is OpenSTA's latency report with the 5%
derates in place, so its minimum is an early arrival at 95% and its
maximum a late arrival at 105%, taken at different pins. It is not the
tree's skew. Without the derates, the early and late arrivals at one pin
still differ by up to 17 ps, because the early arrival takes the fastest
input slews. The probe below read three clock pins on the final database
with the sign-off's parasitics.

====================================  ===========  ===========  ==========
Clock pin, SS                         Early,       Late,        Late,
                                      derated      derated      no derate
====================================  ===========  ===========  ==========
u_clkgen.phase[0] (flow's earliest)   266.5 ps     312.2 ps     297.3 ps
scan_lockup_14_0 (earliest, own)      267.0 ps     311.9 ps     297.0 ps
u_clkgen.enable_dac (latest)          298.9 ps     345.8 ps     329.3 ps
====================================  ===========  ===========  ==========

The project's clock report takes the late rising arrival at every register
and memory clock pin without derates, one corner a session, and judges
insertion and skew there (Chitral-ULSW own checks, section 2). On this
database it gives the figures below, all within the expected release
figures of at most 335 ps of insertion and 60 ps of skew at SS.

======  ===============  ============  ========  ====================
Corner  clk_dac          clk_dac skew  scan_clk  Worst crossing pair
        earliest-latest                skew
======  ===============  ============  ========  ====================
SS      297.0-329.3 ps   32.3 ps       43.0 ps   32.4 ps
TT      214.9-241.5 ps   26.6 ps       29.4 ps   22.7 ps
FF      167.6-189.8 ps   22.2 ps       26.0 ps   18.0 ps
======  ===============  ============  ========  ====================

The latest pin is the clk_dac root gate's enable register, as in release
1.6 (278.8 to 318.1 ps, 39.3 ps at SS, run r21_grade). The derivative's
clk_dac reaches 11.2 ps later at that register and 18.2 ps later at its
earliest sink, so its skew is 7.0 ps smaller. The later arrival follows
the tree's longer trunk on the wider die, and the figure was taken as
sound.

3 Hold at FF
============

The worst hold slack, +11.4 ps at FF in the functional mode, is the write
data of sequence map 1 (u_ingest.u_parser.offset[1] to
u_seqmap.u_map[1].u_macro/wd_in[1]). The memory's hold requirement comes
from its Liberty, which has a typical view only, so that figure is an
estimate. Every path between registers sits at +12.0 ps or more, in each
clock: clk_dac +12.0 ps, clk_half +12.1 ps, clk_qtr +12.4 ps and clk_mac
+14.3 ps. All eighteen register paths of the sign-off's FF report end at a
scan input (SI) of a neighbouring register on one leaf, which the chains
stitched by location put there. That floor is the flow's hold margin of 12
ps, which the repair keeps and the routed stage holds. One of the eighteen
crosses clocks (chain 1's half-band delay register in clk_half to the
clk_dac serializer, +12.2 ps, on the same scan input pattern), so no
crossing and no clock tree sets the figure below the margin.

4 Memory timing
===============

The memories have typical Liberty only, and the sign-off reads it at every
corner ("paths that touch fakeram7_64x28, fakeram_256x128 are estimates:
the timing views are typical only"). The figures below, from the path
classes report on the final database at SS, are therefore estimates.

=====================  =========  ================================================
Class                  Worst      Endpoint
=====================  =========  ================================================
Memory inputs          +1,828.8   u_seqmap.u_map[1].u_macro/ce_in
Memory outputs         +2,941.4   u_replay.first_row[90]
Replay bank inputs     +2,204.8   u_replay.u_bank[2].u_macro/ce_in
Replay bank outputs    +2,941.4   u_replay.first_row[90]
Replay arbitration     +1,774.3   u_replay.queue_data[83]
=====================  =========  ================================================

The memory gates' checks (``make LAYOUT=chitral_ulsw_4bank
gating-report``) and the hold into the memories rest on the same views.

5 Targets of the own scripts
============================

On the same routed database, the clock report passes in both modes at
every corner (section 2; clk_half and clk_qtr at most 316.0 and 322.4 ps of
insertion at SS, against 420 ps), and the floorplan check on the final DEF
passes 8 of 8: starting utilization 54.15% of the L's core (54% +/- 0.5),
4.7% SLVT cells (at most 28%), 16 chains of 733 to 734 flops with 8
lockup latches, and signals on M2 to M7.

``make LAYOUT=chitral_ulsw_4bank buffer-report`` counts 297 hold buffers
(17.4 um2) among 3,496 inserted buffers and inverters, every one traced to
a classified root net, against release 1.6's 421 hold buffers.

The global route of the repaired database, routed again by ``make
LAYOUT=chitral_ulsw_4bank congestion``, ends with a total overflow of 0
on M2 to M7 (14.4% of the tracks used), which the runs table gives for
both runs.

6 Not run
=========

The lock check could not run in the clone, and runs in the release run.
The sign-off's mutants ran on the cases of commit 5dfc251, before the
derivative's long-frame case was added, so mutant 27 still survived here.
