# ==============================================================================
# eco_final.tcl
# Fill, final views, extracted timing and the ECO report
# ==============================================================================

source flow/eco_setup.tcl

set ::clock_tree_built 1
open_stage eco_repair {slow fast}

set_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database, the DEF and the
# wire records go first
save_stage 13_final
write_def     $build/final.def
write_verilog $build/final.v

set violations [count_route_violations $reports/13_final_drc_check.rpt]
set wires_after [wire_signatures]

# ------------------------------------------------------------------------------
# Changes against the start
# ------------------------------------------------------------------------------

array set start [start_cells]
set added   {}
set moved   {}
set resized {}
array set present {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set present($name) 1
  if {![info exists start($name)]} {
    if {![string match FILLER* $master]} {
      lappend added $inst
    }
    continue
  }
  lassign $start($name) start_master start_x start_y start_orient
  if {$master ne $start_master} {
    lappend resized $name
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $start_x $start_y $start_orient]} {
    lappend moved $name
  }
}
set removed {}
foreach name [array names start] {
  if {![info exists present($name)]} {
    lappend removed $name
  }
}

set touched {}
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}

set wires_before {}
set file [open $reports/eco_start_wires.txt]
while {[gets $file line] >= 0} {
  dict set wires_before [lindex $line 0] [lrange $line 1 end]
}
close $file
set rerouted [changed_wires $wires_before $wires_after]
set beyond {}
foreach name $rerouted {
  if {![dict exists $touched $name]} {
    lappend beyond $name
  }
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_parasitics $platform/rcx_patterns.rules
write_summary 13_final
report_new_paths $reports/13_final_new_paths.txt

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/13_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/13_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/13_final_timing.rpt

# ------------------------------------------------------------------------------
# ECO report
# ------------------------------------------------------------------------------

proc read_summary {file} {
  set values {}
  set summary [open $file]
  while {[gets $summary line] >= 0} {
    dict set values {*}$line
  }
  close $summary
  return $values
}

set before [read_summary $reports/eco_start_summary.txt]
set after  [read_summary $reports/13_final_summary.txt]

set masters {}
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}

set eco [open $reports/eco.txt w]
puts $eco [format "cells_added        %d" [llength $added]]
puts $eco [format "cells_removed      %d" [llength $removed]]
puts $eco [format "cells_moved        %d" [llength $moved]]
puts $eco [format "cells_resized      %d" [llength $resized]]
puts $eco [format "nets_touched       %d" [dict size $touched]]
puts $eco [format "nets_rerouted      %d" [llength $rerouted]]
puts $eco [format "rerouted_beyond    %d" [llength $beyond]]
puts $eco [format "router_violations  %s" $violations]
puts $eco ""
puts $eco [format "%-16s %10s %10s" figure start final]
foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps cells cell_area_um2} {
  puts $eco [format "%-16s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $eco ""
dict for {master count} $masters {
  puts $eco [format "added  %-24s %3d" $master $count]
}
foreach name [concat $removed $moved $resized] {
  puts $eco "changed  $name"
}
foreach name $beyond {
  puts $eco "rerouted  $name"
}
close $eco
