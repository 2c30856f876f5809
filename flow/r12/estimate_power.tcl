# ==============================================================================
# estimate_power.tcl
# Full-load power of a stage, on estimated wires
# ==============================================================================

source [file dirname [info script]]/setup.tcl
source tools/power_hooks.tcl

set stage $::env(STAGE)

set ::clock_tree_built [expr {[string match {1[0-9]_*} $stage]}]
read_timing typical
read_db $build/$stage.odb
read_constraints
read_wire_values

if {[string match {1[12]_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity of the release 1.1 netlist
# ------------------------------------------------------------------------------

# Nets that synthesis named keep their names in every layout of its netlist,
# so the release 1.1 dump annotates them. Cells that the layout adds take
# the activity that the timer carries through from their inputs.
set activity $::env(POWER_ACTIVITY)
set window   $::env(POWER_WINDOW)
set begin    [expr {round([lindex $window 0] * 1000)}]
set end      [expr {round([lindex $window 1] * 1000)}]
read_net_activity $activity ptpm_tb/dut $begin $end

with_output_to_variable annotation {report_activity_annotation}
regexp {vcd\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated

set file [open $reports/power_estimate_$stage.txt w]
puts $file [format "%-17s %s" stage            $stage]
puts $file [format "%-17s %s" annotated_pins   $annotated]
puts $file [format "%-17s %s" unannotated_pins $unannotated]
close $file
report_power -digits 4 >> $reports/power_estimate_$stage.txt
