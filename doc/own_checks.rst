.. ---------------------------------------------------------------------------
.. own_checks.rst : the project's own simulations and their results
.. ---------------------------------------------------------------------------

=======================
Chitral-ULSW own checks
=======================

Three simulations of the project's own cover what the sign-off command does
not run: a scan shift through every chain of the stitched netlist, a
four-state run of the RTL through reset, and a reset run over several seeds
that holds the divider phase and the cutover sample. ``make own-sims`` runs
all three, each with a bad input on which it must fail, and exits nonzero on
any failure. The benches and their scripts are in ``sim/``, and every
run builds in ``build/own_sims``.

1 Checks
========

The table below gives each check, its make target and what it runs on.

===========  ===============  ==================================================
Check        Target           Runs on
===========  ===============  ==================================================
Scan shift   scan-sim         netlist written from the scan stitching database,
                              with the kit's cell and RAM models, without timing
Four-state   xcheck           RTL, every register starting unknown
Reset phase  reset-sim        RTL over seeds 1 to 10
===========  ===============  ==================================================

1.1 Scan shift
--------------

The netlist is written with its scan outputs from the scan stitching
database, which is read and never rebuilt. With test_mode and scan_en at 1,
a pseudo-random stream of the longest chain's length plus 256 bits is
shifted into all 16 scan inputs on scan_clk. After shift L, each scan output
must equal the bit shifted in L shifts earlier, inverted when L is odd,
because every ASAP7 scan flop passes its QN on. L is the length that the scan
chain report of the flow states for that chain. A chain that is broken,
shorter or longer than stated fails on its first differing bit.

1.2 Four-state reset
--------------------

Both resets are held for 120 ns with both clocks running and are then
released, and the run goes on for 400 clk_dac cycles. From 32 ns into the
reset (16 clk_mac cycles, the bound given to the synchronous resets to act)
to the end, ing_ready, sts_valid, tx0_valid, tx1_valid and scan_out are
checked on every clk_dac edge. None may be unknown or high-impedance, and
while the resets are held ing_ready, sts_valid and both tx valid flags must
be 0, as the interface document requires in section 8.

1.3 Reset phase and cutover sample
----------------------------------

Each seed draws the clk_mac phase, the release of rst_dac_n between 20 and
60 clk_dac cycles and at least 50 ps from a clk_dac edge, and the release of
rst_mac_n up to 40 ns before or after it. The bench counts clk_dac edges
from E_r and observes the divided root clocks inside the clock generator.
Both must first rise at E_r + 8 as section 8.1 of the interface document
states, clk_qtr every fourth edge after it and clk_half every second.

The cutover case of the bench's cases is played by the run's own player,
with every clk_dac wait that leads into a strobe lengthened by 12,288
cycles. Each frame then starts from its own strobe and never waits on the
frame before it, so its start is fixed by T_s alone. The bench records each
clk_qtr edge T_s at which the controller sees a strobe and the clk_dac edge
of chain 1's first valid sample, and the make target fails unless every seed
gives the same phases and the same distance from the last T_s.

2 Failing inputs
================

Each check was seen to fail on the bad input below, which its own target
builds in ``build/own_sims`` and which must make the check fail.

===========  =============  ========================================================
Check        Target         Bad input and outcome
===========  =============  ========================================================
Scan shift   scan-sim-bad   netlist copy with the scan inputs of the first and the
                            last scan flop swapped (``swap_scan.py``). Chains 8
                            and 11 fail, 435 of 748 and 323 of 639 bits differing.
Four-state   xcheck-bad     RTL copy whose tx_valid registers lose their reset
                            (``no_reset_tx_valid.patch``). tx0_valid and
                            tx1_valid are unknown on 498 clk_dac edges.
Reset phase  reset-sim-bad  one more run, seed 11, on an RTL copy whose divider
                            counter resets to 2 (``shifted_divider.patch``). Its
                            divided clocks first rise at E_r + 6 and the 11 runs
                            no longer agree.
===========  =============  ========================================================

3 Results
=========

The results below were taken at commit bdb9f88, on the scan stitching
database with FD_TAPS = 4. ``make own-sims`` took 30 s in all on 4 threads,
of which the ten reset runs and the bad one took 27 s.

===========  ======  =========================================================
Check        Result  Figures
===========  ======  =========================================================
Scan shift   pass    16 of 16 chains flushed in 1,316 shifts. Lengths 541 to
                     1,060 on the data chains, 2 and 11 on the two short
                     clock generator chains.
Four-state   pass    no unknown control output from 32 ns into the reset to
                     400 clk_dac cycles after the release
Reset phase  pass    10 of 10 seeds agree. clk_half and clk_qtr first rise at
                     E_r + 8, and chain 1's first valid sample comes at
                     T_s + 144 after the third strobe.
===========  ======  =========================================================

The three checks ran again, with the same results, on the layout of run
r06_port_buffers at commit 7767d60, whose scan chains were stitched anew,
with an empty HOME, in 35 s.

The chain lengths come from the flow's report and the simulation confirms
them, so a stitching fault that also changed the report would not be
found by this check alone.

4 What is not covered
=======================

The scan shift runs without cell timing, so it shows the chains' connections
and inversions but not shift timing, which the timing checks of the shift
mode cover. The kit models only the RVT cells, so the LVT and SLVT cells are
simulated from run-time copies of the RVT models under their names. The RAM
outputs are not used in shift mode and are left as the kit's models give
them.

The reset runs do not compare sample values, which the sign-off bench does
for this case. In the cutover case as generated, chain 1's first frame
waits on the frame before it, so its start follows that frame and not T_s.
Played that way, one seed in ten saw the third strobe one clk_qtr edge later
(its last wait ends on a clk_dac edge that meets clk_mac in another phase),
and chain 1's first sample then came at T_s + 804 instead of T_s + 808, on
the same clk_dac edge counted from E_r (E_r + 3,452) in both runs. The check
therefore uses the spaced copy of the case.
