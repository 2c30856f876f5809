# ==============================================================================
# eco_setup.tcl
# Cell and net queries shared by the ECO stages
# ==============================================================================

source flow/setup.tcl

# Every cell and net that the netlist stage adds starts with this prefix
set eco_prefix eco_

proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::eco_prefix* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Signal nets on a pin of a new cell, start nets among them
proc touched_nets {} {
  set nets {}
  foreach inst [eco_cells] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# ------------------------------------------------------------------------------
# Locks
# ------------------------------------------------------------------------------

# Cells of the start layout, read from the list that the start stage wrote
proc start_cells {} {
  global reports
  set file [open $reports/eco_start_cells.txt]
  while {[gets $file line] >= 0} {
    set start([lindex $line 0]) [lrange $line 1 end]
  }
  close $file
  return [array get start]
}

# Placed start cells are locked while the detailed placer runs. The list
# returned lets them be placed again afterwards
proc lock_start_cells {} {
  array set start [start_cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Length, shape count and a checksum of the shapes of each routed signal net.
# The checksum catches a jog that moved without changing length or count.
proc wire_signatures {} {
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
      continue
    }
    set sum 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set sum [expr {($sum * 31 + [$shape xMin] * 7 + [$shape yMin] * 13 + [$shape xMax] * 17
                      + [$shape yMax]) % 2147483647}]
    }
    dict set signatures [$net getName] [list [$wire getLength] [$wire count] $sum]
  }
  return $signatures
}

# Names of the nets whose wire differs between two signature sets
proc changed_wires {before after} {
  set changed {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}

# ------------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------------

# Worst slack of the paths through a pin or net, in ps, or "none" when no path is timed
proc slack_through {through delay scene} {
  set paths [find_timing_paths -through $through -path_delay $delay -scenes $scene]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Setup and hold at both corners into each set register (through the fold)
# and from the head registers (through the h[1] net that the fold takes)
proc report_new_paths {file} {
  set report [open $file w]
  puts $report [format "%-22s %10s %10s %10s %10s" path setup_ss hold_ss setup_ff hold_ff]
  foreach inst [eco_cells] {
    set name [$inst getName]
    if {![regexp "^${::eco_prefix}fold_p(\\d+)\$" $name -> port]} {
      continue
    }
    set h1 [[$inst findITerm B] getNet]
    foreach {label pin} [list "set register p$port" $name/Y "head registers p$port" [$h1 getName]] {
      set row [list $label]
      foreach scene {slow fast} {
        lappend row [slack_through $pin max $scene] [slack_through $pin min $scene]
      }
      set rows($label) [format "%-22s %10s %10s %10s %10s" {*}$row]
    }
  }
  foreach label [lsort [array names rows]] {
    puts $report $rows($label)
  }
  close $report
}
