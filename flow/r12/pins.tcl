# ==============================================================================
# pins.tcl
# Every port on the south edge in interface order
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Port order, west to east
# ------------------------------------------------------------------------------

set capture {tdata tuser tkeep tvalid tlast}

set groups {}
foreach port {0 1} {
  foreach field $capture { lappend groups cap${port}_$field }
}
lappend groups clk_core rst_core_n
foreach port {2 3} {
  foreach field $capture { lappend groups cap${port}_$field }
}
lappend groups cfg_tdata cfg_tkeep cfg_tvalid cfg_tlast cfg_tready
lappend groups rpt_tdata rpt_tkeep rpt_tvalid rpt_tlast rpt_tready
lappend groups clk_host rst_host_n scan_en test_mode scan_in scan_out

# Buses run from bit 0 upwards
set ordered {}
foreach group $groups {
  set bits {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq $group} {
      lappend bits [list -1 $name]
    } elseif {[regexp [format {^%s\[(\d+)\]$} $group] $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "no port matches $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
}

if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "[llength $ordered] of [llength [$block getBTerms]] ports are in the pin order"
}

# ------------------------------------------------------------------------------
# Placement on M5 and M7
# ------------------------------------------------------------------------------

# Even positions on M5 and odd ones on M7, spread evenly over the core width
set die        [$block getDieArea]
set core       [$block getCoreArea]
set west       [expr {double([$core xMin]) / $dbu + 1.0}]
set east       [expr {double([$core xMax]) / $dbu - 1.0}]
set pitch      [expr {($east - $west) / ([llength $ordered] - 1)}]
set edge       [expr {double([$die yMin]) / $dbu}]

# Positions are put on the vertical tracks of each layer beforehand
set tech [ord::get_db_tech]
foreach layer {M5 M7} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set track_origin($layer) [expr {double($origin) / $dbu}]
  set track_step($layer)   [expr {double($step) / $dbu}]
}

set index 0
foreach name $ordered {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set x     [expr {$west + $index * $pitch}]
  set x     [expr {$track_origin($layer) + round(($x - $track_origin($layer)) / $track_step($layer)) * $track_step($layer)}]
  place_pin -pin_name $name -layer $layer -location [list $x $edge] -force_to_die_boundary
  incr index
}

puts [format "pins: %d ports at %.3f um pitch from %.2f to %.2f um" [llength $ordered] $pitch $west $east]

save_stage 3_pins
