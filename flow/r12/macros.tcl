# ==============================================================================
# macros.tcl
# Queue, lane and histogram SRAMs placed from the data flow
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 3_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_north - $core_south}]

set halo        2.0
set mouth_depth 6.0

# The north row starts this far below the core edge, so that snapping the
# SRAM pins onto their tracks never pushes a macro out of the core
set snap_room   0.05

# ------------------------------------------------------------------------------
# SRAM instances by kind and owner
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch $master {
    fakeregfile_64x64 {
      regexp {g_port\\?\[(\d+)} $name -> port
      lappend queue($port) $name
    }
    fakeram7_256x256 {
      regexp {g_lane\\?\[(\d+)} $name -> lane
      lappend ways($lane) $name
    }
    fakeram_256x64 {
      lappend banks $name
    }
  }
}

set lanes [lsort -integer [array names ways]]
set banks [lsort -dictionary $banks]

# ------------------------------------------------------------------------------
# Placing and keep-outs
# ------------------------------------------------------------------------------

proc place_sram {name x y orientation} {
  global block dbu halo
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set size [expr {int(round($halo * $dbu))}]
  odb::dbBox_create $inst $size $size $size $size
}

# A soft blockage at the open end of a channel keeps the placer from
# filling the entrance that the SRAM buses route through
proc block_mouth {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block \
    [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
    [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Histogram banks, north-east corner
# ------------------------------------------------------------------------------

# Two facing pairs: banks 0 and 2 turned S with pins east, banks 1 and 3 in
# FS with pins west, all clock pins at the south end
set bank_width     16.72
set bank_height    42.0
set bank_channel   18.0
set stats_width    [expr {2 * $bank_width + $bank_channel}]
set stats_west     [expr {$core_east - $stats_width}]

# The south banks' first data pins lie 48 nm below their north edge, so the
# two rows stand apart by two cell rows. Abutted, the M4 wire on such a pin
# broke spacing to the north bank.
set bank_gap       1.08

foreach bank $banks row {0 0 1 1} side {0 1 0 1} {
  set x [expr {$side ? $core_east - $bank_width : $stats_west}]
  set y [expr {$core_north - $snap_room - ($row + 1) * $bank_height - $row * $bank_gap}]
  place_sram $bank $x $y [expr {$side ? "MX" : "R180"}]
}

set bank_south [expr {$core_north - $snap_room - 2 * $bank_height - $bank_gap}]
block_mouth [expr {$stats_west + $bank_width}] [expr {$bank_south - $mouth_depth}] \
            [expr {$core_east - $bank_width}]  $bank_south

# ------------------------------------------------------------------------------
# Lane ways along the north edge
# ------------------------------------------------------------------------------

# Way 0 turned S has its pins east and way 1 in FS has them west, so both face
# the lane channel with clock and control at its south end. Neighbouring lanes
# meet back to back.
set way_width    33.25
set way_height   84.0
set lane_channel 56.0
set lane_slot    [expr {2 * $way_width + $lane_channel}]
set way_south    [expr {$core_north - $snap_room - $way_height}]

foreach lane $lanes {
  lassign [lsort -dictionary $ways($lane)] way0 way1
  set west [expr {$core_west + $lane * $lane_slot}]
  place_sram $way0 $west $way_south R180
  place_sram $way1 [expr {$west + $way_width + $lane_channel}] $way_south MX
  block_mouth [expr {$west + $way_width}] [expr {$way_south - $mouth_depth}] \
              [expr {$west + $way_width + $lane_channel}] $way_south
}

# ------------------------------------------------------------------------------
# Queue slices above each port's pins
# ------------------------------------------------------------------------------

# Four slices per port in one row on the south edge, as two pairs facing short
# channels and centred on the quarters of the port's pin span. The capture
# buses cross them on M5 and M7 to the front ends above, which leaves the
# horizontal layers between the front ends and the lanes whole for the record
# buses to the crossbar.
set slice_width    8.36
set slice_height   28.0
set queue_channel  16.0
set queue_south    $core_south
set queue_north    [expr {$queue_south + $slice_height}]

foreach port [lsort -integer [array names queue]] {
  set pin_x {}
  foreach term [$block getBTerms] {
    if {[string match "cap${port}_*" [$term getName]]} {
      lassign [$term getFirstPinLocation] found x y
      lappend pin_x [expr {double($x) / $dbu}]
    }
  }
  set span_west [tcl::mathfunc::min {*}$pin_x]
  set span_east [tcl::mathfunc::max {*}$pin_x]
  set quarter   [expr {($span_east - $span_west) / 4.0}]

  set slices [lsort -dictionary $queue($port)]
  foreach pair {0 1} {
    set centre [expr {$span_west + (2 * $pair + 1) * $quarter}]
    set west   [expr {$centre - $queue_channel / 2 - $slice_width}]
    set east   [expr {$centre + $queue_channel / 2}]
    place_sram [lindex $slices [expr {2 * $pair}]]     $west $queue_south R180
    place_sram [lindex $slices [expr {2 * $pair + 1}]] $east $queue_south MX
    block_mouth [expr {$west + $slice_width}] $queue_north $east [expr {$queue_north + $mouth_depth}]
  }
}

puts [format "macros: lane channel %.2f um, histogram channel %.2f um, queue row at %.2f um" \
  $lane_channel $bank_channel $queue_south]

save_stage 4_macros
