# ==============================================================================
# global_place.tcl
# Timing-driven global placement and electrical repair
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 7_scan slow

set_cell_choice
set_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Left alone, the placer packs the crossbar into the south-west corner, and
# the head registers of all four queues follow it, so every record bus and
# both lane buses meet in one corner. A first pass gives the crossbar
# registers their order. They are then moved as a block under the back-to-back
# ways of lanes 0 and 1, above the queue row, and held there for the second
# pass. The d_ms table stays free, since held with the crossbar it put the
# lanes' table reads 150 ps over the cycle at global route.
global_placement -density 0.60

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set queue_north 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set box  [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {
      regexp {g_lane\[(\d+)\].*g_way\[(\d+)\]} $name -> lane way
      set way_box($lane,$way) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
    fakeregfile_64x64 {
      set queue_north [expr {max($queue_north, double([$box yMax]) / $dbu)}]
    }
  }
}

# Crossbar box
set middle_west  [lindex $way_box(0,1) 0]
set middle_east  [expr {[lindex $way_box(1,0) 2] + 20.0}]
set middle_south [expr {$queue_north + 2.0}]
set middle_north [expr {[lindex $way_box(0,0) 1] - 1.0}]

set middle {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_xbar\.} $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend middle $inst
  }
}

set xs [lsort -integer [lmap inst $middle {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $middle {lindex [$inst getLocation] 1}]]
set from_west  [lindex $xs 0]
set from_east  [lindex $xs end]
set from_south [lindex $ys 0]
set from_north [lindex $ys end]

foreach inst $middle {
  lassign [$inst getLocation] x y
  set x [expr {$middle_west + ($middle_east - $middle_west) * double($x - $from_west) / max($from_east - $from_west, 1)}]
  set y [expr {$middle_south + ($middle_north - $middle_south) * double($y - $from_south) / max($from_north - $from_south, 1)}]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
puts [format "placement: %d crossbar registers held in %.1f %.1f %.1f %.1f" \
  [llength $middle] $middle_west $middle_south $middle_east $middle_north]

global_placement -timing_driven -routability_driven -density 0.60

foreach inst $middle {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Slew, load and fan-out
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

connect_supplies

save_stage 8_1_global_place
