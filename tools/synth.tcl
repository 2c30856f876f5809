# ==============================================================================
# synth.tcl
# Synthesis of ptpm on the ASAP7 slow corner
# ==============================================================================

lassign $argv results sdc
set sources [lrange $argv 2 end]
set reports $results/reports
file mkdir $results $reports

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units. RVT leads so that ties and port buffers come
# from it; LVT and SLVT are offered to every path.
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The SRAM views come last, after the units are fixed
set srams {fakeregfile_64x64 fakeram7_256x256 fakeram_256x64}
foreach sram $srams {
  lappend libraries $lib_dir/$sram.lib
}

read_liberty {*}$libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the scan flops themselves come in at layout.
# Clock gates other than the kit's ICGx2 stay out, so inferred gates match
# the ones the wrappers instantiate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_R

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off's RTL check and the
# layout scan swap can find them; constant and duplicate ones are kept too.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Read and synthesize
# ------------------------------------------------------------------------------

read_rtl -top ptpm {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The stages of the run and the hints for eqcheck share one folder; neither
# changes the netlist.
synthesize -stages $results/1_synth_hints

write_netlist $results/1_synth.v
write_hints   $results/1_synth_hints

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results     > $reports/synth_results.txt
report_cell_usage  > $reports/synth_cells.txt
report_estimate    > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# SLVT share of all cells, against the limit of 32%
set netlist [open $results/1_synth.v]
set text [read $netlist]
close $netlist
set all_cells  [regexp -all -line {^\s*\S+_ASAP7_75t_(?:R|L|SL)\s} $text]
set slvt_cells [regexp -all -line {^\s*\S+_ASAP7_75t_SL\s} $text]
set slvt_share [expr {100.0 * $slvt_cells / max($all_cells, 1)}]

set summary [open $reports/synth_vt.txt w]
puts $summary [format "cells       %d" $all_cells]
puts $summary [format "slvt_cells  %d" $slvt_cells]
puts $summary [format "slvt_pct    %.1f" $slvt_share]
close $summary

if {$slvt_share > 32.0} {
  flow_warning [format "SLVT cells are %.1f%% of all cells, over the limit of 32%%" $slvt_share]
}
