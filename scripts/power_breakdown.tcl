# ==============================================================================
# power_breakdown.tcl
# Power group and power of every routed instance
# ==============================================================================

source flow/setup.tcl
source tools/power_hooks.tcl

set run         $::env(BREAKDOWN_RUN)
set database    $build/13_final.odb
set activity    $build/power/$run.vcd
set window_file $build/power/$run.window

foreach input [list $database $activity $window_file] {
  if {![file exists $input]} {
    error "power breakdown: $input is missing"
  }
}
set file   [open $window_file]
set window [string trim [read $file]]
close $file
if {[llength $window] != 2 || ![string is double [lindex $window 0]] || ![string is double [lindex $window 1]]} {
  error "power breakdown: window '$window' in $window_file is not two times in ns"
}

# ------------------------------------------------------------------------------
# Routed design at the typical corner
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_timing typical
read_db $database
read_constraints
read_wire_values
read_parasitics $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

set dump   [open $activity]
set header [read $dump 4096]
close $dump
if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
  error "power breakdown: no timescale found in $activity"
}
array set steps_per_ns {fs 1.0e6 ps 1.0e3 ns 1.0}
set scale [expr {$steps_per_ns($unit) / $step}]
read_net_activity $activity ptpm_tb/dut \
  [expr {round([lindex $window 0] * $scale)}] [expr {round([lindex $window 1] * $scale)}]

# A dump of another netlist leaves the nets it lacks unannotated
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "power breakdown: no annotation count in '$annotation'"
}
if {$unannotated > 0} {
  error "power breakdown: $unannotated pins without activity, $activity is not of this layout"
}

# ------------------------------------------------------------------------------
# Group totals
# ------------------------------------------------------------------------------

set file [open $reports/power_$run.rpt w]
puts $file [format "%-17s %s" run              $run]
puts $file [format "%-17s %s" corner           typical]
puts $file [format "%-17s %s" window_ns        $window]
puts $file [format "%-17s %s" database         $database]
puts $file [format "%-17s %s" activity         $activity]
puts $file [format "%-17s %d" unannotated_pins $unannotated]
puts $file ""
close $file
report_power -digits 6 >> $reports/power_$run.rpt

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells reached from a clock port through outputs that carry the clock
proc clock_cells {port} {
  global block
  set cells   [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || [dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $term]]} {
          dict set cells [$inst getName] $port
          lappend pending [$term getNet]
        }
      }
    }
  }
  return $cells
}

set clock_root [dict merge [clock_cells clk_host] [clock_cells clk_core]]

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# The power report puts a cell in the clock group when every output it
# drives carries a clock, and otherwise by its Liberty cell
proc power_group {inst} {
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set outputs 0
  set clocked 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      incr outputs
      incr clocked [sta::is_clock [sta::db_to_sta_pin $term]]
    }
  }
  if {$outputs > 0 && $clocked == $outputs} {
    return clock
  }
  if {[catch {get_lib_cells -quiet -of_objects [sta::db_inst_to_sta $inst]} cell] || $cell eq ""} {
    return none
  }
  expr {[get_property $cell is_sequential] ? "sequential" : "combinational"}
}

set scene   [lindex [sta::scenes] 0]
set table   [open $build/instances_$run.tsv w]
set listed  0
set skipped 0
puts $table "instance\tmaster\tgroup\troot\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set root [expr {[dict exists $clock_root $name] ? [dict get $clock_root $name] : "-"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage total
  puts $table [format "%s\t%s\t%s\t%s\t%.6f\t%.6e\t%.6e\t%.6e\t%.6e" $name [$master getName] \
    [power_group $inst] $root $area $internal $switching $leakage $total]
  incr listed
}

# The closing row gives the count, so that a cut table is seen as one
puts $table "end\t$listed"
close $table

puts "power breakdown: $run, $listed instances listed, $skipped fillers and taps left out"
