# ---------------------------------------------------------------------------
# grades.py : clock envelope and locked cases of the speed grades
# ---------------------------------------------------------------------------

# clk_dac period envelope of each speed grade, early and late, in ns. The
# 1.25 GHz grade's reaches up to 0.888889 ns, so its cases hold at both clocks.
PERIOD_NS = {"1g25": (0.888889, 0.8)}

# The bench takes its throughput and latency figures from the case named
# workload alone, so a grade runs the locked workload program. The case
# generator's grade check requires that program to give the locked files
# over the grade's envelope, and the grade's design description keeps its
# name.
LOCKED_CASES = frozenset({"workload"})
