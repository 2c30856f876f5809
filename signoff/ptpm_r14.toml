# ==============================================================================
# ptpm_r14.toml
# Sign-off configuration of the release 1.4 layout
# ==============================================================================

include  = "signoff/ptpm.limits.toml"
name     = "ptpm-r14"
design   = "eco/r14/design.json"
patience = 3

# The netlist is the reference synthesis of the release 1.4 RTL
[files]
synth = "build/r14/1_synth.v"
def   = "build/r14/final.def"
gds   = "build/r14/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------------------

# A new layout of the mended RTL keeps the outline, pins and pin order of
# release 1.2, as release 1.3 did. Its M8 and M9 mesh is that of release 1.3
# for the one shared bump array, so those layers differ from release 1.2.
[frozen]
start  = "build/r12/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.4 places and routes again the netlist of one RTL fix, a status 3 report for every packet cut by a core reset, under the mesh of release 1.3"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ptpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ptpm_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model of the register file has the ports of a single-port RAM
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's limits
# ------------------------------------------------------------------------------

# Shift mode keeps the functional budgets at the slower clock
[[timing.port]]
name     = "cap*"
modes    = ["shift"]
input_ns = [0.0, 0.25]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rpt_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks and resets come from the chip's own buffers
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Test pins come from the tester through the chip's pads
[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 0.25]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power and IR
# ------------------------------------------------------------------------------

[power]
# Full load, over the steady window that the workload run marks
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"

# Each macro draws its full-load share of the specification's figures (5, 2.5
# and 2 mW at one access per cycle), at the highest access rate of its kind
# in the full-load window: 0.876 (lane way 0), 0.435 (queue slice), 0.416
# (histogram bank 0). Sign-off adds these to the macros' Liberty power, so
# macro current is counted high by that share.
macro_mw.fakeram7_256x256  = 4.381
macro_mw.fakeregfile_64x64 = 1.088
macro_mw.fakeram_256x64    = 0.832
# Bump feed points, written by scripts/bump_sources.py from the routed DEF
# 14 VDD and 14 VSS bumps, 5 points on each strap under each
sources.VDD = [["M9", 22.080, 4.265], ["M9", 22.080, 7.765], ["M9", 22.080, 11.265], ["M9", 22.080, 14.765], ["M9", 22.080, 18.265], ["M9", 16.080, 4.265], ["M9", 16.080, 7.765], ["M9", 16.080, 11.265], ["M9", 16.080, 14.765], ["M9", 16.080, 18.265], ["M9", 124.080, 4.265], ["M9", 124.080, 7.765], ["M9", 124.080, 11.265], ["M9", 124.080, 14.765], ["M9", 124.080, 18.265], ["M9", 118.080, 4.265], ["M9", 118.080, 7.765], ["M9", 118.080, 11.265], ["M9", 118.080, 14.765], ["M9", 118.080, 18.265], ["M9", 112.080, 4.265], ["M9", 112.080, 7.765], ["M9", 112.080, 11.265], ["M9", 112.080, 14.765], ["M9", 112.080, 18.265], ["M9", 220.080, 4.265], ["M9", 220.080, 7.765], ["M9", 220.080, 11.265], ["M9", 220.080, 14.765], ["M9", 220.080, 18.265], ["M9", 214.080, 4.265], ["M9", 214.080, 7.765], ["M9", 214.080, 11.265], ["M9", 214.080, 14.765], ["M9", 214.080, 18.265], ["M9", 322.080, 4.265], ["M9", 322.080, 7.765], ["M9", 322.080, 11.265], ["M9", 322.080, 14.765], ["M9", 322.080, 18.265], ["M9", 316.080, 4.265], ["M9", 316.080, 7.765], ["M9", 316.080, 11.265], ["M9", 316.080, 14.765], ["M9", 316.080, 18.265], ["M9", 76.080, 54.265], ["M9", 76.080, 57.765], ["M9", 76.080, 61.265], ["M9", 76.080, 64.765], ["M9", 76.080, 68.265], ["M9", 70.080, 54.265], ["M9", 70.080, 57.765], ["M9", 70.080, 61.265], ["M9", 70.080, 64.765], ["M9", 70.080, 68.265], ["M9", 64.080, 54.265], ["M9", 64.080, 57.765], ["M9", 64.080, 61.265], ["M9", 64.080, 64.765], ["M9", 64.080, 68.265], ["M9", 172.080, 54.265], ["M9", 172.080, 57.765], ["M9", 172.080, 61.265], ["M9", 172.080, 64.765], ["M9", 172.080, 68.265], ["M9", 166.080, 54.265], ["M9", 166.080, 57.765], ["M9", 166.080, 61.265], ["M9", 166.080, 64.765], ["M9", 166.080, 68.265], ["M9", 274.080, 54.265], ["M9", 274.080, 57.765], ["M9", 274.080, 61.265], ["M9", 274.080, 64.765], ["M9", 274.080, 68.265], ["M9", 268.080, 54.265], ["M9", 268.080, 57.765], ["M9", 268.080, 61.265], ["M9", 268.080, 64.765], ["M9", 268.080, 68.265], ["M9", 262.080, 54.265], ["M9", 262.080, 57.765], ["M9", 262.080, 61.265], ["M9", 262.080, 64.765], ["M9", 262.080, 68.265], ["M9", 22.080, 104.265], ["M9", 22.080, 107.765], ["M9", 22.080, 111.265], ["M9", 22.080, 114.765], ["M9", 22.080, 118.265], ["M9", 16.080, 104.265], ["M9", 16.080, 107.765], ["M9", 16.080, 111.265], ["M9", 16.080, 114.765], ["M9", 16.080, 118.265], ["M9", 124.080, 104.265], ["M9", 124.080, 107.765], ["M9", 124.080, 111.265], ["M9", 124.080, 114.765], ["M9", 124.080, 118.265], ["M9", 118.080, 104.265], ["M9", 118.080, 107.765], ["M9", 118.080, 111.265], ["M9", 118.080, 114.765], ["M9", 118.080, 118.265], ["M9", 112.080, 104.265], ["M9", 112.080, 107.765], ["M9", 112.080, 111.265], ["M9", 112.080, 114.765], ["M9", 112.080, 118.265], ["M9", 220.080, 104.265], ["M9", 220.080, 107.765], ["M9", 220.080, 111.265], ["M9", 220.080, 114.765], ["M9", 220.080, 118.265], ["M9", 214.080, 104.265], ["M9", 214.080, 107.765], ["M9", 214.080, 111.265], ["M9", 214.080, 114.765], ["M9", 214.080, 118.265], ["M9", 322.080, 104.265], ["M9", 322.080, 107.765], ["M9", 322.080, 111.265], ["M9", 322.080, 114.765], ["M9", 322.080, 118.265], ["M9", 316.080, 104.265], ["M9", 316.080, 107.765], ["M9", 316.080, 111.265], ["M9", 316.080, 114.765], ["M9", 316.080, 118.265], ["M9", 76.080, 154.265], ["M9", 76.080, 157.765], ["M9", 76.080, 161.265], ["M9", 76.080, 164.765], ["M9", 76.080, 168.265], ["M9", 70.080, 154.265], ["M9", 70.080, 157.765], ["M9", 70.080, 161.265], ["M9", 70.080, 164.765], ["M9", 70.080, 168.265], ["M9", 64.080, 154.265], ["M9", 64.080, 157.765], ["M9", 64.080, 161.265], ["M9", 64.080, 164.765], ["M9", 64.080, 168.265], ["M9", 172.080, 154.265], ["M9", 172.080, 157.765], ["M9", 172.080, 161.265], ["M9", 172.080, 164.765], ["M9", 172.080, 168.265], ["M9", 166.080, 154.265], ["M9", 166.080, 157.765], ["M9", 166.080, 161.265], ["M9", 166.080, 164.765], ["M9", 166.080, 168.265], ["M9", 274.080, 154.265], ["M9", 274.080, 157.765], ["M9", 274.080, 161.265], ["M9", 274.080, 164.765], ["M9", 274.080, 168.265], ["M9", 268.080, 154.265], ["M9", 268.080, 157.765], ["M9", 268.080, 161.265], ["M9", 268.080, 164.765], ["M9", 268.080, 168.265], ["M9", 262.080, 154.265], ["M9", 262.080, 157.765], ["M9", 262.080, 161.265], ["M9", 262.080, 164.765], ["M9", 262.080, 168.265]]
sources.VSS = [["M9", 73.080, 4.265], ["M9", 73.080, 7.765], ["M9", 73.080, 11.265], ["M9", 73.080, 14.765], ["M9", 73.080, 18.265], ["M9", 67.080, 4.265], ["M9", 67.080, 7.765], ["M9", 67.080, 11.265], ["M9", 67.080, 14.765], ["M9", 67.080, 18.265], ["M9", 175.080, 4.265], ["M9", 175.080, 7.765], ["M9", 175.080, 11.265], ["M9", 175.080, 14.765], ["M9", 175.080, 18.265], ["M9", 169.080, 4.265], ["M9", 169.080, 7.765], ["M9", 169.080, 11.265], ["M9", 169.080, 14.765], ["M9", 169.080, 18.265], ["M9", 163.080, 4.265], ["M9", 163.080, 7.765], ["M9", 163.080, 11.265], ["M9", 163.080, 14.765], ["M9", 163.080, 18.265], ["M9", 271.080, 4.265], ["M9", 271.080, 7.765], ["M9", 271.080, 11.265], ["M9", 271.080, 14.765], ["M9", 271.080, 18.265], ["M9", 265.080, 4.265], ["M9", 265.080, 7.765], ["M9", 265.080, 11.265], ["M9", 265.080, 14.765], ["M9", 265.080, 18.265], ["M9", 25.080, 54.265], ["M9", 25.080, 57.765], ["M9", 25.080, 61.265], ["M9", 25.080, 64.765], ["M9", 25.080, 68.265], ["M9", 19.080, 54.265], ["M9", 19.080, 57.765], ["M9", 19.080, 61.265], ["M9", 19.080, 64.765], ["M9", 19.080, 68.265], ["M9", 13.080, 54.265], ["M9", 13.080, 57.765], ["M9", 13.080, 61.265], ["M9", 13.080, 64.765], ["M9", 13.080, 68.265], ["M9", 121.080, 54.265], ["M9", 121.080, 57.765], ["M9", 121.080, 61.265], ["M9", 121.080, 64.765], ["M9", 121.080, 68.265], ["M9", 115.080, 54.265], ["M9", 115.080, 57.765], ["M9", 115.080, 61.265], ["M9", 115.080, 64.765], ["M9", 115.080, 68.265], ["M9", 223.080, 54.265], ["M9", 223.080, 57.765], ["M9", 223.080, 61.265], ["M9", 223.080, 64.765], ["M9", 223.080, 68.265], ["M9", 217.080, 54.265], ["M9", 217.080, 57.765], ["M9", 217.080, 61.265], ["M9", 217.080, 64.765], ["M9", 217.080, 68.265], ["M9", 325.080, 54.265], ["M9", 325.080, 57.765], ["M9", 325.080, 61.265], ["M9", 325.080, 64.765], ["M9", 325.080, 68.265], ["M9", 319.080, 54.265], ["M9", 319.080, 57.765], ["M9", 319.080, 61.265], ["M9", 319.080, 64.765], ["M9", 319.080, 68.265], ["M9", 313.080, 54.265], ["M9", 313.080, 57.765], ["M9", 313.080, 61.265], ["M9", 313.080, 64.765], ["M9", 313.080, 68.265], ["M9", 73.080, 104.265], ["M9", 73.080, 107.765], ["M9", 73.080, 111.265], ["M9", 73.080, 114.765], ["M9", 73.080, 118.265], ["M9", 67.080, 104.265], ["M9", 67.080, 107.765], ["M9", 67.080, 111.265], ["M9", 67.080, 114.765], ["M9", 67.080, 118.265], ["M9", 175.080, 104.265], ["M9", 175.080, 107.765], ["M9", 175.080, 111.265], ["M9", 175.080, 114.765], ["M9", 175.080, 118.265], ["M9", 169.080, 104.265], ["M9", 169.080, 107.765], ["M9", 169.080, 111.265], ["M9", 169.080, 114.765], ["M9", 169.080, 118.265], ["M9", 163.080, 104.265], ["M9", 163.080, 107.765], ["M9", 163.080, 111.265], ["M9", 163.080, 114.765], ["M9", 163.080, 118.265], ["M9", 271.080, 104.265], ["M9", 271.080, 107.765], ["M9", 271.080, 111.265], ["M9", 271.080, 114.765], ["M9", 271.080, 118.265], ["M9", 265.080, 104.265], ["M9", 265.080, 107.765], ["M9", 265.080, 111.265], ["M9", 265.080, 114.765], ["M9", 265.080, 118.265], ["M9", 25.080, 154.265], ["M9", 25.080, 157.765], ["M9", 25.080, 161.265], ["M9", 25.080, 164.765], ["M9", 25.080, 168.265], ["M9", 19.080, 154.265], ["M9", 19.080, 157.765], ["M9", 19.080, 161.265], ["M9", 19.080, 164.765], ["M9", 19.080, 168.265], ["M9", 13.080, 154.265], ["M9", 13.080, 157.765], ["M9", 13.080, 161.265], ["M9", 13.080, 164.765], ["M9", 13.080, 168.265], ["M9", 121.080, 154.265], ["M9", 121.080, 157.765], ["M9", 121.080, 161.265], ["M9", 121.080, 164.765], ["M9", 121.080, 168.265], ["M9", 115.080, 154.265], ["M9", 115.080, 157.765], ["M9", 115.080, 161.265], ["M9", 115.080, 164.765], ["M9", 115.080, 168.265], ["M9", 223.080, 154.265], ["M9", 223.080, 157.765], ["M9", 223.080, 161.265], ["M9", 223.080, 164.765], ["M9", 223.080, 168.265], ["M9", 217.080, 154.265], ["M9", 217.080, 157.765], ["M9", 217.080, 161.265], ["M9", 217.080, 164.765], ["M9", 217.080, 168.265], ["M9", 325.080, 154.265], ["M9", 325.080, 157.765], ["M9", 325.080, 161.265], ["M9", 325.080, 164.765], ["M9", 325.080, 168.265], ["M9", 319.080, 154.265], ["M9", 319.080, 157.765], ["M9", 319.080, 161.265], ["M9", 319.080, 164.765], ["M9", 319.080, 168.265], ["M9", 313.080, 154.265], ["M9", 313.080, 157.765], ["M9", 313.080, 161.265], ["M9", 313.080, 164.765], ["M9", 313.080, 168.265]]
# End of bump feed points

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "u_host.u_cfg_fifo.read_gray", "u_host.u_cfg_fifo.write_gray",
          "u_host.u_rpt_fifo.read_gray", "u_host.u_rpt_fifo.write_gray"]
reason = "the core ready flag is static for many host cycles; FIFO pointers cross in Gray code"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_cfg_fifo.memory", "u_host.u_rpt_fifo.memory"]
reason = "FIFO words are read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2",
          "u_host.u_core_reset_host_sync.stage1", "u_host.u_core_reset_host_sync.stage2"]
modes  = ["func"]
reason = "asynchronous assert, release through two flops in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_host_n"]
to     = ["u_host.u_host_reset_core_sync.stage1", "u_host.u_host_reset_core_sync.stage2",
          "u_host.u_host_reset_host_sync.stage1", "u_host.u_host_reset_host_sync.stage2"]
modes  = ["func"]
reason = "asynchronous assert, release through two flops in each domain"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cap*_tkeep[0]", "cap*_tkeep[1]", "cap*_tkeep[4]", "cap*_tkeep[6]", "cap*_tkeep[8]",
          "cap*_tkeep[11]", "cap*_tkeep[12]", "cap*_tkeep[15]", "cap*_tkeep[16]", "cap*_tkeep[22]",
          "cap*_tkeep[26]", "cap*_tkeep[28]", "cfg_tkeep"]
reason = "tkeep is contiguous, so a frame's length is known from the bytes where record fields end; configuration words are always whole"
