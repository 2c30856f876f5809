# Hand-off constraints, written by flow/views.tcl from constraints/ptpm_func.sdc
#
# Port delays count from the clock arrival at these register pins, in ps,
# early:late, with propagated clocks and the derates below:
#   clk_core  u_stats.g_bank[0].u_bank.g_stream[0].u_accumulator.squares_high_up[17]$_SDFFE_PP0P_/CLK  slow 279.4:323.6  typical 213.5:246.5  fast 178.1:205.0
#   clk_host  u_host.u_cfg_fifo.memory[491]$_DFFE_PP_/CLK  slow 138.7:162.0  typical 107.7:125.6  fast 91.5:106.6
#
