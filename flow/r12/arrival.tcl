# ==============================================================================
# arrival.tcl
# Clock arrival held to that of release 1.1
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
set corners {slow typical fast}
open_stage 12_eco $corners

set_cell_choice
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_parasitics $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The parent clocks the MAC and the host registers at the mean register
# arrival of release 1.1 (run 39), and every port budget counts from it.
# A new tree is built to arrive early, and a delay at the clock pin makes up
# the rest at each corner.
array set target {
  clk_core,slow    301.5
  clk_core,typical 230.1
  clk_core,fast    191.6
  clk_host,slow    150.4
  clk_host,typical 116.7
  clk_host,fast    99.1
}
set tolerance 2.0

# ------------------------------------------------------------------------------
# Mean register arrival
# ------------------------------------------------------------------------------

proc middle_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "arrival: no $clock arrival at [get_full_name $pin] at the $corner corner"
}

# Flip-flops reached from the port through buffers and gates, as the clock
# report counts them
proc clock_sinks {clock} {
  global block
  set sinks   {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend sinks [sta::db_to_sta_pin $pin]
      } elseif {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {clock corner} {
  global sinks
  set times [lmap pin $sinks($clock) {middle_arrival $pin $clock $corner}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The first cell of each tree, which a delay goes in front of
proc first_cell {clock} {
  global block
  set loads {}
  foreach pin [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    error "arrival: $clock drives [llength $loads] pins, not one tree cell"
  }
  return [lindex $loads 0]
}

foreach clock {clk_core clk_host} {
  set sinks($clock)     [clock_sinks $clock]
  set tree_root($clock) [first_cell $clock]
}

# ------------------------------------------------------------------------------
# Delay in front of the tree
# ------------------------------------------------------------------------------

# Every register of a clock moves by the delay alike, so skew and the paths
# between registers stay as they are. The new nets are a few microns long and
# are timed without wires while the cells are chosen.
set candidates [lmap size {2 3 4 5} {string cat BUFx$size _ASAP7_75t_}]
set flavours   {R L SL}

proc insert_delay {clock masters} {
  global block
  set load  [first_cell $clock]
  set port  [[$block findBTerm $clock] getNet]
  set place [[$load getInst] getLocation]
  set next  $load
  set index [llength $masters]
  foreach master [lreverse $masters] {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${clock}_arrival_$index]
    set net  [odb::dbNet_create $block ${clock}_arrival_net_$index]
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    $next disconnect
    $next connect $net
    [$cell findITerm Y] connect $net
    set next [$cell findITerm A]
    incr index -1
  }
  $next connect $port
}

proc remove_delay {clock count} {
  global block
  set port [[$block findBTerm $clock] getNet]
  set last [$block findInst ${clock}_arrival_$count]
  set load {}
  foreach pin [[[$last findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set load $pin
    }
  }
  for {set index 1} {$index <= $count} {incr index} {
    set cell [$block findInst ${clock}_arrival_$index]
    set net  [$block findNet ${clock}_arrival_net_$index]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  $load connect $port
}

# Timed at the input of the tree's own first cell, behind any delay
proc root_arrival {clock corner} {
  global tree_root
  middle_arrival [sta::db_to_sta_pin $tree_root($clock)] $clock $corner
}

set table [open $reports/12_arrival.txt w]
puts $table [format "%-9s %-8s %9s %9s %9s %9s" clock corner target_ps before_ps after_ps delay]

foreach clock {clk_core clk_host} {
  foreach corner $corners {
    set before($corner) [mean_arrival $clock $corner]
    set root($corner)   [root_arrival $clock $corner]
  }

  # Each cell's delay is measured alone. Pairs are judged by the sum of their
  # cells' delays, and the best few are measured before one is taken.
  foreach flavour $flavours {
    foreach size $candidates {
      set master $size$flavour
      insert_delay $clock [list $master]
      foreach corner $corners {
        set delay($master,$corner) [expr {[root_arrival $clock $corner] - $root($corner)}]
      }
      remove_delay $clock 1
    }
  }
  set masters [lsort [array names delay *,slow]]
  set masters [lmap key $masters {lindex [split $key ,] 0}]

  proc miss {choice} {
    upvar clock clock corners corners before before delay delay target target
    set worst 0.0
    foreach corner $corners {
      set shift [tcl::mathop::+ 0.0 {*}[lmap master $choice {set delay($master,$corner)}]]
      set worst [expr {max($worst, abs($before($corner) + $shift - $target($clock,$corner)))}]
    }
    return $worst
  }

  set guesses [list [list [miss {}] {}]]
  foreach first $masters {
    lappend guesses [list [miss [list $first]] [list $first]]
    foreach second $masters {
      if {$second >= $first} {
        lappend guesses [list [miss [list $first $second]] [list $first $second]]
      }
    }
  }

  set best {}
  foreach guess [lrange [lsort -real -index 0 $guesses] 0 4] {
    set choice [lindex $guess 1]
    if {[llength $choice]} {
      insert_delay $clock $choice
    }
    set worst 0.0
    foreach corner $corners {
      set shift [expr {[root_arrival $clock $corner] - $root($corner)}]
      set worst [expr {max($worst, abs($before($corner) + $shift - $target($clock,$corner)))}]
    }
    if {[llength $choice]} {
      remove_delay $clock [llength $choice]
    }
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $choice]
    }
  }

  lassign $best worst choice
  set chosen($clock) $choice
  if {[llength $choice]} {
    insert_delay $clock $choice
  }
  foreach corner $corners {
    set after [mean_arrival $clock $corner]
    puts $table [format "%-9s %-8s %9.1f %9.1f %9.1f %s" $clock $corner $target($clock,$corner) \
      $before($corner) $after [expr {[llength $choice] ? [join $choice +] : "none"}]]
  }
  puts [format "arrival: %s takes %s, worst miss %.1f ps" $clock \
    [expr {[llength $choice] ? [join $choice +] : "no delay"}] $worst]
  if {$worst > $tolerance} {
    puts "arrival: $clock misses the release 1.1 arrival by [format %.1f $worst] ps"
  }
}
close $table

# ------------------------------------------------------------------------------
# Placement and routes of the new cells
# ------------------------------------------------------------------------------

# The cells go in again once the router follows the edits
foreach clock {clk_core clk_host} {
  if {[llength $chosen($clock)]} {
    remove_delay $clock [llength $chosen($clock)]
  }
}
global_route -start_incremental
foreach clock {clk_core clk_host} {
  if {[llength $chosen($clock)]} {
    insert_delay $clock $chosen($clock)
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_arrival_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# The clock port nets lost their loads, so they are routed again with the new
# nets
foreach clock {clk_core clk_host} {
  set net [[$block findBTerm $clock] getNet]
  if {[llength $chosen($clock)] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route \
  -droute_end_iter  16 \
  -output_drc       $reports/12_arrival_drc.rpt \
  -verbose          1

set violations [count_route_violations $reports/12_arrival_drc_check.rpt]
set summary [open $reports/12_arrival.txt a]
puts $summary [format "router_violations  %s" $violations]
close $summary

connect_supplies

save_stage 12_arrival
