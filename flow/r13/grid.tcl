# ==============================================================================
# grid.tcl
# Power grid from the rails to the M9 bump mesh
# ==============================================================================

source [file dirname [info script]]/../r12/setup.tcl

open_stage 5_taps

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# M8 and M9 carry power alone, with VDD and VSS alternating every 3 um at
# the widest strap the kit allows. A rail has a bump every 70.7 um along the
# diagonals of the shared 50 um array, so each bump feeds twice the area that
# separate arrays gave it, and straps every 6 um a rail lower the mesh from
# 2.0 to 1.2 ohm per square. M8 starts with VDD at the south edge, under the
# queue row.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0 -starts_with POWER

# The kit's deck wants wider cut spacing above M6 than the default via arrays
# give, on V6 and on V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supplies are horizontal M4 bars. M5 straps over each macro pick them
# up, and M6 and M7 carry them to the M8 mesh, which crosses every macro. The
# 1 um halo stays inside the 2 um row cut, so the rails beside a macro still
# meet an M5 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.288 -pitch 4.0 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_grid
