# ==============================================================================
# setup.tcl
# Paths, libraries and stage loading for the layout flow
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD)
set reports  $build/reports
set sdc_file constraints/ptpm_func.sdc
set srams    {fakeregfile_64x64 fakeram7_256x256 fakeram_256x64}

file mkdir $build $reports

source tools/hooks_r12.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

proc read_physical {} {
  global platform srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
}

# Corner names and the Liberty process tag of each
array set corner_tag {
  slow    SS
  fast    FF
  typical TT
}

# One corner reads plainly; several are defined first. The SRAM views are
# typical only and come last in every corner.
proc read_timing {{corners slow}} {
  global lib_dir srams corner_tag
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set tag $corner_tag($corner)
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$where $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach sram $srams {
      read_liberty {*}$where $lib_dir/$sram.lib
    }
  }
}

# Wire values of the kit, plus M8 and M9, which the kit leaves without resistance
proc read_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------------------------
# Stage loading
# ------------------------------------------------------------------------------

# The layout is timed with scan_en free, so that shift paths into SI get hold
# repair in the same session as the functional paths. scan_en only switches
# at the shift clock of 10 ns, so its setup is left to that mode, as the
# functional constraints leave setup at SI. Behind the tree,
# ::clock_tree_built makes port delays count from the mean register arrival.
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc open_stage {name {corners {}}} {
  global build
  if {[llength $corners]} {
    read_timing $corners
  }
  read_db $build/$name.odb
  if {[llength $corners]} {
    read_constraints
    read_wire_values
  }
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# ------------------------------------------------------------------------------
# Cell choice and layers
# ------------------------------------------------------------------------------

# Repair keeps to the cells synthesis was given: no scan flops, no DFFHQx4,
# no clock gates but the kit's ICGx2, and none of the thin congested cells
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
  unset_dont_use ICGx2_ASAP7_75t_R
}

# The kit's delay cells are thin and barred for placement; hold repair may
# use them, since each replaces several buffers. The 5 ps margin covers the
# step from estimated to extracted wires at the fast corner.
proc repair_hold {{margin 5}} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $margin
  set_cell_choice
}

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Supply pins of every cell, also those added after the grid
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# ------------------------------------------------------------------------------
# Stage summary
# ------------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one, cell counts and the SLVT
# share, one figure a line
proc write_summary {name} {
  global reports
  set block [ord::get_db_block]

  set cells 0
  set slvt  0
  set area  0.0
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  foreach scene [sta::scenes] {
    set found([$scene name]) $scene
  }
  set late  [expr {[info exists found(slow)] ? $found(slow) : [lindex [sta::scenes] 0]}]
  set early [expr {[info exists found(fast)] ? $found(fast) : [lindex [sta::scenes] 0]}]

  set summary [open $reports/${name}_summary.txt w]
  puts $summary [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_scene $late max]]]
  puts $summary [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $late max]]]
  puts $summary [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_scene $early min]]]
  puts $summary [format "hold_tns_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $early min]]]
  puts $summary [format "cells            %d" $cells]
  puts $summary [format "cell_area_um2    %.1f" $area]
  puts $summary [format "slvt_cells       %d" $slvt]
  puts $summary [format "slvt_pct         %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  close $summary
}
