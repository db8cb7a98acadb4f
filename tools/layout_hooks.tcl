# ---------------------------------------------------------------------------
# layout_hooks.tcl : the router's own options for the flow's hold repair
# ---------------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly, unless
# told -hold_missed_only. On the routed database that padding put 1,464 hold
# buffers on scan shift paths for 29 ends under the margin.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
