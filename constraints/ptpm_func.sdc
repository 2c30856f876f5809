# ==============================================================================
# ptpm_func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 640  [get_ports clk_core]
create_clock -name clk_host -period 2000 [get_ports clk_host]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_host]
set_clock_uncertainty -hold  8  [get_clocks clk_host]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the standard-cell derate
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Scan is off in this mode: the tester holds scan_en and test_mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# With scan_en held at 0, every scan flop's SE is 0: the chain check of
# scripts/check_floorplan.py traces each SE pin to scan_en through
# non-inverting buffers only. The flop then takes D, so no path of this mode
# ends at SI. The scan flop's view still holds setup checks at SI, which the
# shift mode times at its own clock. Hold at SI stays timed here.
set_false_path -setup -to [get_pins -quiet */SI]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set host_edge [at_mean_arrival clk_host]

# ------------------------------------------------------------------------------
# clk_core: capture buses
# ------------------------------------------------------------------------------

set capture_inputs [get_ports cap*]

set_input_delay {*}$core_edge -max 250 $capture_inputs
set_input_delay {*}$core_edge -min 0   $capture_inputs

# ------------------------------------------------------------------------------
# clk_host: configuration and report streams
# ------------------------------------------------------------------------------

set host_inputs  [get_ports {cfg_tdata* cfg_tkeep* cfg_tvalid cfg_tlast rpt_tready}]
set host_outputs [get_ports {cfg_tready rpt_tdata* rpt_tkeep* rpt_tvalid rpt_tlast}]

set_input_delay  {*}$host_edge -max 1000 $host_inputs
set_input_delay  {*}$host_edge -min 0    $host_inputs
set_output_delay {*}$host_edge -max 1000 $host_outputs
set_output_delay {*}$host_edge -min 0    $host_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set host_scan_in  [get_ports {scan_in[15]}]
set host_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$core_edge -max 250 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_edge -max 250 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 250 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out
set_input_delay  {*}$host_edge -max 250 $host_scan_in
set_input_delay  {*}$host_edge -min 0   $host_scan_in
set_output_delay {*}$host_edge -max 250 $host_scan_out
set_output_delay {*}$host_edge -min 0   $host_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_host_n}]

set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$host_edge 0 [get_ports rst_host_n]

# Both resets assert asynchronously into synchronizers of both domains, so no
# clock relates them to their flops. The bound of one core period keeps the
# release inside a cycle, and removal is left to the synchronizers.
set_max_delay 640 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous and cross only through the Gray-coded FIFO
# pointers, the FIFO words they guard and the reset synchronizers. One core
# period bounds the skew between pointer bits, and hold has no meaning there.
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
