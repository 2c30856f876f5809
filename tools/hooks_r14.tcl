# ==============================================================================
# hooks_r14.tcl
# Layout tool options of the release 1.4 stage scripts beyond OpenROAD's own
# commands
# ==============================================================================

# Before detailed routing, laypnr's setup repair sizes all cells together,
# also on paths that meet; -few_cells keeps it to the cells of failing paths
proc repair_failing_setup {} {
  repair_timing -setup -few_cells
}
