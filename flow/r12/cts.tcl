# ==============================================================================
# cts.tcl
# Clock trees, early SRAM clocks, setup and hold repair
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 9_detail_place {slow fast}

set_cell_choice
set_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock gates off the tree
# ------------------------------------------------------------------------------

# The tree builder would balance the SRAM clocks against the registers. Their
# gates leave the tree here and are hung back on it early once it is built.
# An ICGx2 takes over 100 ps to drive a macro clock pin at the slow corner,
# more than the lead itself, and an ICGx4 left the routed macro clock pins at
# 70 to 75 ps, over the tree's limit, so these gates become SLVT ICGx5.
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        set clock_pin [$gate findITerm CLK]
        lappend sram_gates [list [$gate getName] [[$clock_pin getNet] getName] [$inst getName] [[$pin getMTerm] getName]]
        $clock_pin disconnect
        $gate swapMaster $sram_gate_master
      }
    }
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Left to itself the tree builder takes RVT buffers, and at the slow corner's
# 0.63 V these gave 490 to 520 ps over 10 to 12 levels. The trees are built
# of SLVT buffers and every ICGx2 becomes SLVT, which drives a cluster with
# fewer buffers below it. The builder still sizes some gates back to the RVT
# ICGx2 that the cell choice allows.
set clock_buffers [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx$size _ASAP7_75t_SL}]

set slvt_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster $slvt_gate_master
  }
}

# Sign-off holds every clock pin to 60 ps at the typical corner, about 80 ps
# at the slow one; the limit covers the inner nets of the tree too
set_max_transition -clock_path 70 [all_clocks]

# Release 1.1 bounded the tree to 25 ps of skew and aimed at 60 ps at the
# registers, and balancing and short leaves then cost 3,243 buffers. A skew
# bound of 40 ps, within the builder's own estimate of 57 ps of room, and an
# aim of 66 ps at the slow corner (about 52 ps at the typical one) leave
# 1,892 buffers and an earlier tree, which the arrival stage delays back to
# release 1.1.
set tree_skew_ps 40
set tree_slew_ps 66
clock_tree_synthesis {*}[clock_tree_limits $tree_skew_ps $tree_slew_ps] -buf_list $clock_buffers

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock gates back on the tree
# ------------------------------------------------------------------------------

# Late arrival is that of the slow corner, early that of the fast one
proc arrival {term {bound max}} {
  get_property [sta::db_to_sta_pin $term] arrival_${bound}_rise
}

proc mean_arrival {terms {bound max}} {
  set times [lmap term $terms {arrival $term $bound}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the buffered tree below a net, with where each is driven and when
# the clock arrives at its loads
proc tree_nets {root {bound max}} {
  global block
  set found   {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set time    {}
    set place   {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        set place [center $inst]
        continue
      }
      if {$time eq ""} {
        set time [arrival $pin $bound]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$place eq ""} {
      set place [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]
    }
    if {$time ne ""} {
      lappend found [list [$net getName] $time {*}$place]
    }
  }
  return $found
}

# Registers that drive the macro's inputs or take its outputs, through
# buffers and inverters
proc neighbours {macro} {
  set registers {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pending [list [list $net [$pin isInputSignal]]]
    set depth 0
    while {[llength $pending] && $depth < 200} {
      lassign [lindex $pending 0] net backward
      set pending [lrange $pending 1 end]
      incr depth
      foreach other [$net getITerms] {
        set inst   [$other getInst]
        set master [[$inst getMaster] getName]
        if {$backward != [$other isOutputSignal] || [$inst getName] eq [$macro getName]} {
          continue
        }
        if {[string match SDFH* $master]} {
          lappend registers [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach through [$inst getITerms] {
            set signal [expr {[[$through getMTerm] getSigType] eq "SIGNAL"}]
            if {$signal && [$through isOutputSignal] != $backward && [$through getNet] ne "NULL"} {
              lappend pending [list [$through getNet] $backward]
            }
          }
        }
      }
    }
  }
  lsort -unique $registers
}

# Each gate hangs on the tree net nearest in time to its target, within reach.
# A gate behind a root gate chooses among the few nets of its unit's tree,
# and in the SLVT tree the net 60 ps ahead can lie two levels up and up to
# 80 um away. The queue gates hang on the trunk, whose nets are long
# already, and at 80 um eight of them went onto one trunk net and saw 105 ps.
set sram_lead     60.0
set trunk_reach   60.0
set unit_reach    80.0
set price_per_um  0.2
set gate_delay    50.0

set sram_entries {}
foreach entry $sram_gates {
  lassign $entry gate_name root macro_name macro_pin
  set macro [$block findInst $macro_name]
  set wanted [expr {[mean_arrival [neighbours $macro]] - $sram_lead}]
  lappend sram_entries [list $gate_name $root [$macro findITerm $macro_pin] $wanted]
}

# The first pass guesses the gate's own delay, the later ones measure it
foreach pass {1 2 3} {
  foreach entry $sram_entries {
    lassign $entry gate_name root pin wanted
    set gate      [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      set delay $gate_delay
    } else {
      set delay [expr {[arrival $pin] - [arrival $clock_pin]}]
      $clock_pin disconnect
    }

    lassign [center $gate] gate_x gate_y
    set reach_um [expr {$root eq "clk_core" ? $trunk_reach : $unit_reach}]
    set best {}
    foreach candidate [tree_nets $root] {
      lassign $candidate net time x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set miss [expr {abs($time + $delay - $wanted)}]
      set cost [expr {$miss + $price_per_um * $distance + ($distance > $reach_um ? 1000.0 : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    $clock_pin connect [$block findNet [lindex $best 1]]
  }
  estimate_parasitics -placement
}

foreach entry $sram_entries {
  set_dont_touch [sta::db_inst_to_sta [$block findInst [lindex $entry 0]]]
}

# ------------------------------------------------------------------------------
# Capture gates ahead of the tree
# ------------------------------------------------------------------------------

# The tree builder hangs each capture gate on a leaf, and the gate's own tree
# put its registers 40 to 50 ps behind the reference register that the port
# delays count from. With a minimum input delay of 0 and the derates of the
# fast corner, every capture input then took two hold cells. Each gate moves
# to an earlier tree net, judged by early arrivals, so that its registers lead
# the mean register arrival.
proc gated_sinks {gate} {
  set sinks   {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Port delays count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set register_times {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[string match SDFH* [[[$pin instance] cell] name]]} {
    lappend register_times [get_property $pin arrival_min_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

# Sign-off holds the registers on port paths within 32 ps of the mean at
# every corner. In the SLVT tree a lead set at the fast corner grows about
# 1.6 times at the slow one, where a 35 ps lead put the earliest capture
# register 50 ps ahead, so the lead is 10 ps and the rest of the hold margin
# comes from hold cells.
set capture_lead  10.0
# Beyond about 80 um the wire to an earlier net of the RVT tree alone took
# the gate's clock pin past the slew limit. The SLVT tree drives harder, and
# port 2's gate finds its lead 83 um away.
set capture_reach 90.0
set capture_price 0.05

set capture_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {*u_capture_gate*} [$inst getName]]} {
    lappend capture_gates $inst
    set lead([$inst getName]) $capture_lead
  }
}

# An earlier gate leaves less of the cycle to raw tvalid at its enable, so a
# gate whose enable misses setup by the margin gives up part of its lead;
# slow-corner picoseconds count about half at the fast corner
set enable_margin 15.0

foreach pass {1 2 3 4} {
  foreach gate $capture_gates {
    set name      [$gate getName]
    set clock_pin [$gate findITerm CLK]
    set enable    [get_property [sta::db_to_sta_pin [$gate findITerm ENA]] slack_max]
    if {$enable < $enable_margin} {
      set lead($name) [expr {max(0.0, $lead($name) - ($enable_margin - $enable) / 2)}]
    }
    set behind [expr {[mean_arrival [gated_sinks $gate] min] - $register_mean + $lead($name)}]
    set wanted [expr {[arrival $clock_pin min] - $behind}]
    $clock_pin disconnect

    lassign [center $gate] gate_x gate_y
    set best {}
    foreach candidate [tree_nets clk_core min] {
      lassign $candidate net time x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($time - $wanted) + $capture_price * $distance + ($distance > $capture_reach ? 1000.0 : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    $clock_pin connect [$block findNet [lindex $best 1]]
    puts [format "cts: pass %d %s to %s, lead %.1f ps, enable slack %.1f ps" $pass $name [lindex $best 1] $lead($name) $enable]
  }
  estimate_parasitics -placement
}

set table [open $reports/10_capture_clocks.txt w]
puts $table [format "%-50s %9s %9s %9s" gate capture_ps mean_ps enable_ps]
foreach gate $capture_gates {
  set enable [get_property [sta::db_to_sta_pin [$gate findITerm ENA]] slack_max]
  puts $table [format "%-50s %9.1f %9.1f %9.1f" [$gate getName] [mean_arrival [gated_sinks $gate] min] $register_mean $enable]
}
close $table

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port delays count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock slew after the moves
# ------------------------------------------------------------------------------

# The SRAM and capture gates load tree nets that the builder sized for fewer
# sinks, and those nets reached 106 ps of slew at the slow corner (82 ps at
# the typical one, against sign-off's 60). Their drivers step up in size
# until every load sees at most 60 ps at the slow corner; at 70 ps a capture
# gate still reached 64 ps at the typical corner after routing.
set clock_slew_limit 60.0
set clock_sizes {
  BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24
  ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
}

proc stronger {master} {
  global clock_sizes
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $clock_sizes $size]
  set next  [lindex $clock_sizes [expr {$index + 1}]]
  if {$index < 0 || $next eq "" || [string index $next 0] ne [string index $size 0]} {
    return ""
  }
  return [[ord::get_db] findMaster $next$flavour]
}

proc clock_nets {} {
  global block
  set nets    {}
  set pending [lmap port {clk_core clk_host} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

set resized 0
foreach pass {1 2 3 4} {
  set changed 0
  foreach net [clock_nets] {
    set worst  0.0
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        continue
      }
      set load [sta::db_to_sta_pin $pin]
      set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$worst <= $clock_slew_limit || $driver eq ""} {
      continue
    }
    set master [stronger [[$driver getMaster] getName]]
    if {$master ne ""} {
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $master
      $driver setDoNotTouch $held
      incr changed
    }
  }
  estimate_parasitics -placement
  incr resized $changed
  if {!$changed} {
    break
  }
}
puts "cts: $resized clock drivers made stronger for slew"

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_hold

detailed_placement
check_placement -verbose

connect_supplies

estimate_parasitics -placement
write_summary 10_cts

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------

set table [open $reports/10_sram_clocks.txt w]
puts $table [format "%-60s %-6s %9s %9s %9s" macro pin registers_ps clock_ps lead_ps]
foreach entry $sram_gates {
  lassign $entry gate_name root macro_name macro_pin
  set macro   [$block findInst $macro_name]
  set reached [arrival [$macro findITerm $macro_pin]]
  set mean    [mean_arrival [neighbours $macro]]
  puts $table [format "%-60s %-6s %9.1f %9.1f %9.1f" $macro_name $macro_pin $mean $reached [expr {$mean - $reached}]]
}
close $table

set clocks [open $reports/10_clocks.txt w]
foreach corner {slow fast} {
  puts $clocks "corner $corner"
  with_output_to_variable text [list report_clock_latency -scenes $corner]
  puts $clocks $text
  with_output_to_variable text [list report_clock_skew -scenes $corner]
  puts $clocks $text
}
close $clocks

save_stage 10_cts
