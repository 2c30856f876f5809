# ==============================================================================
# floorplan.tcl
# Outline, rows and tracks of the frozen block
# ==============================================================================

source [file dirname [info script]]/setup.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design ptpm

# ------------------------------------------------------------------------------
# Area from the netlist
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each DFFHQN is counted as the SDFH that replaces it at the scan swap
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Core 2:1 with the long edge south, on whole rows and sites, fixed at RTL
# freeze from that netlist at 62%. The margin keeps the supply straps clear
# of the pins on the die edge.
set row_height  0.270
set site_width  0.054
set margin      1.08

set rows        631
set sites       6310
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

set summary [open $reports/floorplan.txt w]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "core_area_um2    %.1f" [expr {$core_width * $core_height}]]
puts $summary [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $summary [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
close $summary

save_stage 2_floorplan
