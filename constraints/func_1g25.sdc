# ---------------------------------------------------------------------------
# func_1g25.sdc : functional mode constraints of the 1.25 GHz speed grade
# ---------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# The grade's sample clock period, 800 ps, and the setup uncertainty of each
# functional clock, 3% of its period: clk_dac 800 ps, clk_half 1,600 ps and
# clk_qtr 3,200 ps. Everything else is the 1.125 GHz part's constraints,
# read from the project's root.
set sample_period    800
set dac_uncertainty  24
set half_uncertainty 48
set qtr_uncertainty  96

source constraints/func.sdc
