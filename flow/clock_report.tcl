# ==============================================================================
# clock_report.tcl
# Insertion delay, skew, port registers and clock slew
# ==============================================================================

source flow/setup.tcl

set stage   $::env(STAGE)
set corners {slow typical fast}

# The functional report keeps the stage's name; another mode adds its own
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file    constraints/ptpm_$mode.sdc
set report_name [expr {$mode eq "func" ? "${stage}_clocks" : "${stage}_clocks_$mode"}]

open_stage $stage $corners
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
read_parasitics $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Clock network from each port
# ------------------------------------------------------------------------------

# Registers are the sinks sign-off averages: flops, not gates or macros.
# The walk passes every cell but registers, latches and macros, so the tree
# pins include the outputs of its buffers and gates.
foreach clock {clk_core clk_host} {
  set sinks($clock)     {}
  set network($clock)   {}
  set tree_pins($clock) {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      lappend tree_pins($clock) $pin
      if {![$pin isInputSignal]} {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      lappend network($clock) $pin
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend sinks($clock) $pin
      } elseif {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

set port_registers {}
set inputs [get_ports {cap* cfg_t* rpt_tready scan_in*}]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  lappend port_registers [get_full_name [get_property $pin instance]]
}
set outputs [get_ports {cfg_tready rpt_t* scan_out*}]
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_registers [get_full_name [get_property $pin instance]]
}
foreach name [lsort -unique $port_registers] {
  set at_port($name) 1
}

# ------------------------------------------------------------------------------
# Arrivals, midway between early and late
# ------------------------------------------------------------------------------

proc middle_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

set report [open $reports/$report_name.txt w]
puts $report [format "%-9s %-8s %7s %9s %9s %9s %9s %11s %7s" \
  clock corner sinks mean_ps min_ps max_ps skew_ps port_off_ps ports]

set window 0.0
foreach clock {clk_core clk_host} {
  foreach corner $corners {
    set times {}
    set ports {}
    foreach term $sinks($clock) {
      set pin  [sta::db_to_sta_pin $term]
      set time [middle_arrival $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      if {[info exists at_port([get_full_name [get_property $pin instance]])]} {
        lappend ports $time
      }
    }
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set off   0.0
    foreach time $ports {
      set off [expr {max($off, abs($time - $mean))}]
    }
    set window [expr {max($window, $off)}]
    puts $report [format "%-9s %-8s %7d %9.1f %9.1f %9.1f %9.1f %11.1f %7d" \
      $clock $corner [llength $times] $mean $least $most [expr {$most - $least}] $off [llength $ports]]
  }
}

# ------------------------------------------------------------------------------
# Clock slew at every tree pin
# ------------------------------------------------------------------------------

# The trees are built to 70 ps at the slow corner, and every pin is held to
# that at each corner. Sign-off's 60 ps at the typical corner is for clock
# pins, and the input pins of the trees are counted against it here.
set tree_limit 70.0
set pin_limit  60.0

proc worst_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set values [lmap {all value} [regexp -all -inline {:([0-9.]+)} $text] {set value}]
  if {![llength $values]} {
    return {}
  }
  tcl::mathfunc::max {*}$values
}

puts $report ""
puts $report [format "port_window_ps        %.1f" $window]
puts $report [format "tree_slew_limit_ps    %.1f" $tree_limit]
puts $report ""
puts $report [format "%-10s %-8s %7s %9s %10s %7s" tree_slew corner pins worst_ps over_limit unread]

foreach corner $corners {
  set slews  {}
  set inputs {}
  set unread 0
  foreach clock {clk_core clk_host} {
    foreach term $tree_pins($clock) {
      set pin  [sta::db_to_sta_pin $term]
      set slew [worst_slew $pin $corner]
      if {$slew eq ""} {
        incr unread
        continue
      }
      lappend slews [list $slew [get_full_name $pin]]
      if {[$term isInputSignal]} {
        lappend inputs $slew
      }
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $tree_limit} {
      incr over
    }
  }
  set worst_slews($corner) [lrange $slews 0 9]
  set input_slews($corner) $inputs
  puts $report [format "%-10s %-8s %7d %9.1f %10d %7d" tree_slew $corner [llength $slews] [lindex $slews 0 0] $over $unread]
}

set typical [lsort -real -decreasing $input_slews(typical)]
set over 0
foreach slew $typical {
  if {$slew > $pin_limit} {
    incr over
  }
}
puts $report ""
puts $report [format "clock_slew_typical_ps %.1f" [lindex $typical 0]]
puts $report [format "clock_pins_over_60ps  %d" $over]

foreach corner $corners {
  puts $report "worst tree pins at the $corner corner"
  foreach entry $worst_slews($corner) {
    puts $report [format "  %7.1f  %s" {*}$entry]
  }
}
close $report
