# ==============================================================================
# eco_netlist.tcl
# Set fold of hash bit 1 added to the start netlist
# ==============================================================================

source flow/eco_setup.tcl

open_stage eco_start

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match $eco_prefix* [$inst getName]]} {
    error "cell [$inst getName] already carries the ECO prefix"
  }
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Top set bit of each port and the queue head registers, by name as synthesis
# wrote them from the RTL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_xbar\.fetch_set\[(\d+)\]\$_DFF_P_$} $name -> bit]} {
    set set_flop($bit) $inst
  } elseif {[regexp {^g_port\[(\d+)\]\.u_queue\.head_record\[(\d+)\]\$_DFFE_PP_$} $name -> port bit]} {
    set head_flop($port,$bit) $inst
  }
}

set ports [lsort -integer -unique [lmap key [array names head_flop] {lindex [split $key ,] 0}]]
if {[llength $ports] != 4} {
  error "found the head registers of ports {$ports}, expected four"
}

# Output net of a register and whether it holds the complement
proc register_output {inst} {
  foreach {pin inverted} {Q 0 QN 1} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return [list [$term getNet] $inverted]
    }
  }
  error "register [$inst getName] has no connected output"
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

set tree_master [find_master XOR2x1_ASAP7_75t_L]
set root_master [find_master XOR2x2_ASAP7_75t_L]
set xnor_master [find_master XNOR2x1_ASAP7_75t_L]

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# A two-input cell at the mean place of its drivers, to be legalized by the
# placement stage
proc add_gate {master name a b y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  lassign [[net_driver $a] getLocation] ax ay
  lassign [[net_driver $b] getLocation] bx by
  $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $a
  [$inst findITerm B] connect $b
  [$inst findITerm Y] connect $y
  return $inst
}

# ------------------------------------------------------------------------------
# Fold of each port
# ------------------------------------------------------------------------------

# h[1] takes key bits 1, 11, ..., 101, which are head_record bits 145 to 245
set report [open $reports/eco_netlist.txt w]
foreach port $ports {
  set leaves {}
  set inverted 0
  for {set i 0} {$i < 11} {incr i} {
    set bit [expr {145 + 10 * $i}]
    if {![info exists head_flop($port,$bit)]} {
      error "no head_record\[$bit\] register in port $port"
    }
    lassign [register_output $head_flop($port,$bit)] net polarity
    lappend leaves $net
    set inverted [expr {$inverted ^ $polarity}]
  }

  # Balanced tree of two-input XORs, the odd net of a level passed up. Cells
  # and nets get different names, since a netlist reader refuses a cell that
  # shares its name with a net.
  set count 0
  while {[llength $leaves] > 1} {
    set level {}
    foreach {a b} $leaves {
      if {$b eq ""} {
        lappend level $a
        continue
      }
      set master [expr {[llength $leaves] == 2 ? $root_master : $tree_master}]
      set out [odb::dbNet_create $block ${eco_prefix}h1_p${port}_$count]
      add_gate $master ${eco_prefix}xor_p${port}_$count $a $b $out
      lappend level $out
      incr count
    }
    set leaves $level
  }
  set h1 [lindex $leaves 0]

  # The set register takes its old D folded with h[1]. An odd count of
  # complemented register outputs makes the fold an XNOR.
  set bit [expr {8 * $port + 7}]
  if {![info exists set_flop($bit)]} {
    error "no fetch_set\[$bit\] register"
  }
  set d_term [$set_flop($bit) findITerm D]
  set old_d  [$d_term getNet]
  $d_term disconnect
  set new_d [odb::dbNet_create $block ${eco_prefix}set_p$port]
  set fold_master [expr {$inverted ? $xnor_master : $tree_master}]
  set fold [add_gate $fold_master ${eco_prefix}fold_p$port $old_d $h1 $new_d]
  $fold setLocation {*}[$set_flop($bit) getLocation]
  $d_term connect $new_d

  puts $report [format "port %d  tree %2d cells  fold %-22s old D %-12s set register %s" \
    $port $count [$fold_master getName] [$old_d getName] [$set_flop($bit) getName]]
}
close $report

connect_supplies

# ------------------------------------------------------------------------------
# Netlist views
# ------------------------------------------------------------------------------

save_stage eco_netlist
write_def     $build/eco_netlist.def
write_verilog $build/eco_netlist.v
