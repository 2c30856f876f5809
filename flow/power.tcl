# ==============================================================================
# power.tcl
# Power of one simulated workload on the routed layout
# ==============================================================================

source flow/setup.tcl
source tools/power_hooks.tcl

# ------------------------------------------------------------------------------
# Routed design at the typical corner
# ------------------------------------------------------------------------------

set database $::env(POWER_DB)
set ::clock_tree_built 1
read_timing typical
read_db $database
read_constraints
read_wire_values
read_parasitics $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The window is given in ns and the dump counts in its own time step
set activity $::env(POWER_ACTIVITY)
set window   $::env(POWER_WINDOW)
set dump     [open $activity]
set header   [read $dump 4096]
close $dump
if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
  error "no timescale found in $activity"
}
array set steps_per_ns {fs 1.0e6 ps 1.0e3 ns 1.0}
set scale [expr {$steps_per_ns($unit) / $step}]
set begin [expr {round([lindex $window 0] * $scale)}]
set end   [expr {round([lindex $window 1] * $scale)}]

read_net_activity $activity ptpm_tb/dut $begin $end

with_output_to_variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no annotation count: $annotation"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::db_inst_to_sta $inst]
  }
}

set run    $::env(POWER_RUN)
set file   $reports/power_$run.rpt
set report [open $file w]
puts $report [format "%-17s %s" run               $run]
puts $report [format "%-17s %s" corner            typical]
puts $report [format "%-17s %s" window_ns         $window]
puts $report [format "%-17s %s" database          $database]
puts $report [format "%-17s %s" activity          $activity]
puts $report [format "%-17s %d" annotated_pins    $annotated]
puts $report [format "%-17s %d" unannotated_pins  $unannotated]
puts $report [format "%-17s %d" macros            [llength $macros]]
puts $report ""
close $report

report_power -digits 4 >> $file
report_power -instances $macros -digits 4 >> $file
