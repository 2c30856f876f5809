# ==============================================================================
# chains.tcl
# Scan chains stitched by placement, one clock each
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 8_1_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set host_chain  15
set band        2.16

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Walk each clock forward through buffers, inverters and clock gates, so a
# flop belongs to the port that clocks it whatever gate it sits behind
foreach clock {clk_core clk_host} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst   [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "CLK"} {
        set domain([$inst getName]) $clock
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

set flops(clk_core) {}
set flops(clk_host) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![info exists domain($name)]} {
    error "scan flop $name is clocked by neither clk_core nor clk_host"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain($name)) [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

# Serpentine through bands of rows, north or south, so that neighbours in a
# chain are neighbours on the die
proc serpentine {members direction} {
  global band
  set keyed {}
  foreach member $members {
    lassign $member name x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage may go metastable, so it never drives scan_out
proc first_stage {name} {
  regexp {\.stage1(\\?\[\d+\\?\])?\$} $name
}

# scan_out is a live output in functional mode, with the port budget of
# clk_core, so each chain ends on the free flop nearest its scan_out pin
proc take_tail {pool_name port} {
  upvar $pool_name pool
  global block dbu
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set best {}
  set index 0
  foreach member $pool {
    lassign $member name flop_x flop_y
    set distance [expr {abs($flop_x - double($x) / $dbu) + abs($flop_y - double($y) / $dbu)}]
    if {![first_stage $name] && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $index $name]
    }
    incr index
  }
  set pool [lreplace $pool [lindex $best 1] [lindex $best 1]]
  return [lindex $best 2]
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set tail($chain) [take_tail flops(clk_core) "scan_out\[$chain\]"]
}
set tail($host_chain) [take_tail flops(clk_host) "scan_out\[$host_chain\]"]

# The other core flops go in strips of equal count from west to east. Each
# strip runs north on its west half and back south on its east half, so both
# ends of a chain lie at the south edge, where the scan pins are.
set core  [lsort -real -index 1 $flops(clk_core)]
set total [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set next  [expr {($chain + 1) * $total / $core_chains}]
  set strip [lrange $core $first [expr {$next - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] north] \
    [serpentine [lrange $strip $half end] south]]
  set chains($chain) [concat $order [list $tail($chain)]]
}

set chains($host_chain) [concat [serpentine $flops(clk_host) north] [list $tail($host_chain)]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc place_near_pin {inst term} {
  global block
  lassign [$term getFirstPinLocation] found x y
  $inst setLocation $x [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

# A hop longer than this gets repeaters along its path. Where a strip of a
# chain crosses a macro or an area without flops, a hop ran up to 94 um, and
# its routed wire gave 830 ps of slew at SI, which placement estimates missed.
set hop_limit 40.0
set repeaters 0

proc on_path {from to fraction} {
  lassign $from x1 y1
  lassign $to x2 y2
  set along [expr {$fraction * (abs($x2 - $x1) + abs($y2 - $y1))}]
  if {$along <= abs($x2 - $x1)} {
    return [list [expr {$x1 + ($x2 >= $x1 ? $along : -$along)}] $y1]
  }
  set rest [expr {$along - abs($x2 - $x1)}]
  return [list $x2 [expr {$y1 + ($y2 >= $y1 ? $rest : -$rest)}]]
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Each scan port gets a buffer of its own, so every switching port is driven
# or loaded by one cell; the tie that held scan_out low goes
for {set chain 0} {$chain <= $host_chain} {incr chain} {
  set members $chains($chain)

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set input    [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set head_net [odb::dbNet_create $block "scan_in_head_$chain"]
  [$input findITerm A] connect [$scan_in getNet]
  [$input findITerm Y] connect $head_net
  place_near_pin $input $scan_in

  set previous $head_net
  set from     [location $input]
  foreach name $members {
    set flop [$block findInst $name]
    set to   [location $flop]
    set hop  [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set steps [expr {int(ceil($hop / $hop_limit))}]
    for {set step 1} {$step < $steps} {incr step} {
      lassign [on_path $from $to [expr {double($step) / $steps}]] x y
      set repeater [odb::dbInst_create $block $buffer_master "scan_hop_buffer_$repeaters"]
      set net      [odb::dbNet_create $block "scan_hop_$repeaters"]
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $net
      $repeater setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
      $repeater setPlacementStatus PLACED
      set previous $net
      incr repeaters
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set from     $to
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  foreach driver [$out_net getITerms] {
    if {[$driver isOutputSignal]} {
      set tie [$driver getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$tie getName], not a tie"
      }
      odb::dbInst_destroy $tie
    }
  }
  set output [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$output findITerm A] connect $previous
  [$output findITerm Y] connect $out_net
  place_near_pin $output $scan_out
}

connect_supplies
puts "chains: $repeaters repeaters on hops over $hop_limit um"

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

set listing [open $reports/scan_chains.txt w]
puts $listing "# chain  clock     length  first and last flop"
for {set chain 0} {$chain <= $host_chain} {incr chain} {
  set clock [expr {$chain == $host_chain ? "clk_host" : "clk_core"}]
  puts $listing [format "# %-5d  %-8s  %6d  %s  %s" $chain $clock [llength $chains($chain)] \
    [lindex $chains($chain) 0] [lindex $chains($chain) end]]
}
puts $listing "# chain  position  flop"
for {set chain 0} {$chain <= $host_chain} {incr chain} {
  set position 0
  foreach name $chains($chain) {
    puts $listing [format "%d %d %s" $chain $position $name]
    incr position
  }
}
close $listing

set lengths [lmap chain [lsort -integer [array names chains]] {llength $chains($chain)}]
puts "chains: lengths $lengths"

save_stage 8_2_chains
