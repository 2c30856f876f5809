# ==============================================================================
# eco_place.tcl
# Legal places for the new cells, start cells locked
# ==============================================================================

source flow/eco_setup.tcl

open_stage eco_netlist

set block [ord::get_db_block]

set locked [lock_start_cells]
detailed_placement
unlock_cells $locked
check_placement -verbose

# ------------------------------------------------------------------------------
# Placement record
# ------------------------------------------------------------------------------

# Each new cell with its place and its distance from the mean of its pins'
# other cells, in um
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/eco_place.txt w]
foreach inst [eco_cells] {
  lassign [$inst getLocation] x y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] other_x other_y
        incr sum_x $other_x
        incr sum_y $other_y
        incr count
      }
    }
  }
  set distance [expr {(abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / double($dbu)}]
  puts $report [format "%-16s %-22s %9.3f %9.3f %8.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $report

save_stage eco_place
