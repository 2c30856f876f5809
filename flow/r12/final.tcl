# ==============================================================================
# final.tcl
# Fill, supplies, the final DEF and extracted timing
# ==============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage 12_arrival {slow fast}

set_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers of each threshold flavour only: they carry nothing but the
# rails, so the routed wires keep their spacing
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF go first
save_stage 13_final
write_def     $build/final.def
write_verilog $build/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_parasitics $platform/rcx_patterns.rules
write_summary 13_final

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/13_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/13_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/13_final_timing.rpt
