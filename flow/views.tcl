# ==============================================================================
# views.tcl
# Hand-off views of the routed block
# ==============================================================================

source flow/setup.tcl

set view  $::env(VIEW)
set views $build/views
file mkdir $views

if {$view eq "physical"} {

  # ----------------------------------------------------------------------------
  # Abstract, netlist and parasitics
  # ----------------------------------------------------------------------------

  read_db $build/13_final.odb

  write_abstract_lef -bloat_occupied_layers $views/ptpm.lef

  # Fillers and taps carry no signal, so the netlist leaves them out
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/ptpm.v

  # The kit has a single set of extraction rules, so one SPEF serves every
  # corner
  read_parasitics $platform/rcx_patterns.rules
  write_spef $views/ptpm.spef

} else {

  # ----------------------------------------------------------------------------
  # Timing model of one corner
  # ----------------------------------------------------------------------------

  # One corner a session. With several loaded, each model takes the slow
  # corner's clock-to-output, which hides hold at the top.
  if {![info exists corner_tag($view)]} {
    error "VIEW is physical or one of [array names corner_tag], not $view"
  }

  # The model would count the input driver into every arc, so the
  # constraints are the functional ones with set_driving_cell taken out
  set sdc_file $views/ptpm_func_model.sdc
  set ::clock_tree_built 1
  open_stage 13_final $view

  read_parasitics $platform/rcx_patterns.rules
  write_timing_model -library_name ptpm_$view $views/ptpm_$view.lib
}
