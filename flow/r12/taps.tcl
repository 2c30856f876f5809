# ==============================================================================
# taps.tcl
# Well taps and end caps, with rows cut around the SRAMs
# ==============================================================================

source [file dirname [info script]]/setup.tcl

open_stage 4_macros

# Taps every 25 um leave each cell within 12.5 um of one, well inside the
# kit's 30 um. The 2 um row cut matches the SRAM halos.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   2 \
  -halo_width_y   2

save_stage 5_taps
