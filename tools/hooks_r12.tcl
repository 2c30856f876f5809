# ==============================================================================
# hooks.tcl
# Layout tool options beyond OpenROAD's own commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless bounded, and aims its
# slew only at the register pins
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extracted wires once the design is routed, estimates from the placement
# before that
proc read_parasitics {rules} {
  if {[grt::have_detailed_routes]} {
    extract_parasitics -for_timing -ext_model_file $rules
  } else {
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The router's own check of the routed design, without routing anything;
# the command prints its count, so the markers of its report are counted
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set file  [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
