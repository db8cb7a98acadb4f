# ---------------------------------------------------------------------------
# layout_hooks.tcl : the router's own options for the flow's hold repair
# ---------------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly, unless
# told -hold_missed_only. On the routed database that padding put 1,464 hold
# buffers on scan shift paths for 29 ends under the margin, and before
# routing (RSZ-9495) it padded 489 ends at global route alone.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
