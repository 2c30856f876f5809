# ==============================================================================
# detail_place.tcl
# Placement repair, legal placement and the placed DEF
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 8_2_chains {slow fast}

set_cell_choice
set_layers

# ------------------------------------------------------------------------------
# Slew, load and fan-out
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

repair_timing -setup

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# Legalizing moves cells by up to 20 um in the crowded channels, which costs
# tens of ps, so setup is repaired once more on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies

estimate_parasitics -placement
write_summary 9_detail_place

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set depth   0
set fanout  0
set sinks   0
while {[llength $pending]} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  set loads   0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    incr loads
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } else {
      incr sinks
    }
  }
  set depth  [expr {max($depth, $level)}]
  set fanout [expr {max($fanout, $loads)}]
}

set tree [open $reports/9_scan_enable.txt w]
puts $tree [format "scan_en_sinks       %d" $sinks]
puts $tree [format "scan_en_buffers     %d" $buffers]
puts $tree [format "scan_en_levels      %d" $depth]
puts $tree [format "scan_en_max_fanout  %d" $fanout]
close $tree

save_stage 9_detail_place
write_def $build/9_detail_place.def
write_verilog $build/9_detail_place.v
