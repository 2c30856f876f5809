# ==============================================================================
# eco.tcl
# Repair on extracted wires of the routed design
# ==============================================================================

source [file dirname [info script]]/../r12/setup.tcl

set ::clock_tree_built 1
open_stage 12_detail_route {slow fast}

set_cell_choice
set_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------

# A net's pins, with the master, place and orientation of each instance. A net
# whose signature changes in the repair loses its wires and is routed again.
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach term [$net getBTerms] {
    lappend pins [list PIN [$term getName]]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set before([$net getName]) [net_signature $net]
  }
}

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

read_parasitics $platform/rcx_patterns.rules
write_summary 12_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_eco_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# SRAM clock gates far out on a tree net
# ------------------------------------------------------------------------------

# The tree stage hangs each SRAM clock gate on the tree net nearest in time to
# its lead, up to 60 um from the trunk. Where such a gate's clock pin sees more
# than the aim at the slow corner, the SRAM gates of that net go behind a
# buffer of their own at their centre, so that the long wire to them carries
# one load and the gates share a short net. The repair below then times the
# new clocks of their macros.
set sram_slew_aim 60.0
set sram_buffer   BUFx6f_ASAP7_75t_SL

proc slow_slew {pin} {
  with_output_to_variable text [list report_slews -scenes slow -digits 3 $pin]
  set values [lmap {all value} [regexp -all -inline {:([0-9.]+)} $text] {set value}]
  if {![llength $values]} {
    error "eco: no slew at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$values
}

# A clock gate whose gated clock reaches a macro pin
proc sram_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach term [$out getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set sram_nets {}
set sram_table [open $reports/12_sram_clocks.txt w]
puts $sram_table [format "%-34s %-66s %9s" net gate slow_slew_ps]
foreach inst [$block getInsts] {
  if {![sram_gate $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set slew [slow_slew [sta::db_to_sta_pin $clock_pin]]
  puts $sram_table [format "%-34s %-66s %9.1f" [[$clock_pin getNet] getName] [$inst getName] $slew]
  if {$slew > $sram_slew_aim && [lsearch -exact $sram_nets [[$clock_pin getNet] getName]] < 0} {
    lappend sram_nets [[$clock_pin getNet] getName]
  }
}

set clock_edits {}
set index 0
foreach name $sram_nets {
  set net   [$block findNet $name]
  set gates {}
  set sum_x 0
  set sum_y 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [sram_gate [$term getInst]]} {
      lappend gates $term
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$index]
  set out  [odb::dbNet_create $block sram_clock_net_$index]
  $out setSigType CLOCK
  $cell setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
  $cell setPlacementStatus PLACED
  # The tree stage marks the SRAM gates untouchable for the repairs, and the
  # mark also bars a new connection, so it is lifted for the move alone
  foreach term $gates {
    set gate [$term getInst]
    $gate setDoNotTouch 0
    $term disconnect
    $term connect $out
    $gate setDoNotTouch 1
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  puts $sram_table [format "buffer %s on %s drives %d SRAM clock gates" [$cell getName] $name [llength $gates]]
  lappend clock_edits $name
  incr index
}
close $sram_table

repair_design
repair_timing -setup -setup_margin 10

# Hold cells only where hold fails. A margin above zero would pad every
# narrow endpoint too, and route again a thousand nets that already pass.
repair_hold -0.1

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that the untouched wires stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Nets at the router's markers are routed again too
set marked {}
set markers [open $reports/12_route_drc_check.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  lappend marked $name
}
close $markers

set changed 0
foreach name $clock_edits {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]
      || [lsearch -exact $marked $name] >= 0} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}

set eco [open $reports/12_eco.txt w]
puts $eco [format "rerouted_nets      %d" $changed]
puts $eco [format "marked_nets        %d" [llength $marked]]
close $eco

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------

detailed_route \
  -droute_end_iter  16 \
  -output_drc       $reports/12_eco_drc.rpt \
  -verbose          1

set violations [count_route_violations $reports/12_eco_drc_check.rpt]
set eco [open $reports/12_eco.txt a]
puts $eco [format "router_violations  %s" $violations]
close $eco

connect_supplies

save_stage 12_eco
