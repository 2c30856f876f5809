# ==============================================================================
# scan.tcl
# Flops swapped for scan flops, clock gates opened by scan_en
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 6_grid

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# DFFHQN and SDFH share D, CLK and QN, so a swap keeps the function with
# scan_en low. Until the chains are stitched each SI reads its own QN. The
# reset synchronizers use DFFASRHQN, which has no scan twin, and stay.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low; shift needs every
# gate open, so those pins move to scan_en like the instantiated ones
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $pin disconnect
      $pin connect $scan_en
      incr opened
      break
    }
  }
}

set kept 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr kept
  }
}

connect_supplies

set summary [open $reports/scan.txt w]
puts $summary [format "scan_flops        %d" $swapped]
puts $summary [format "async_flops_kept  %d" $kept]
puts $summary [format "gates_opened      %d" $opened]
close $summary
puts [format "scan: %d flops swapped, %d asynchronous flops kept, %d clock gates moved to scan_en" $swapped $kept $opened]

save_stage 7_scan
