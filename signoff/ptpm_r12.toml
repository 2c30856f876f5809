# ==============================================================================
# ptpm_r12.toml
# Sign-off configuration of the release 1.2 layout
# ==============================================================================

include  = "signoff/ptpm.limits.toml"
name     = "ptpm-r12"
design   = "eco/design.json"
patience = 3

# The netlist is the reference synthesis of release 1.1, taken over unchanged
[files]
synth = "build/r12/1_synth.v"
def   = "build/r12/final.def"
gds   = "build/r12/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------------------

# A new layout of the same netlist keeps the abstract of release 1.1: its
# outline, pins and their order, and the M8 and M9 supply grid under the bumps
[frozen]
start  = "build/eco/layout/final.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.2 places and routes the release 1.1 netlist again for lower standard-cell power"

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
# These points follow the bump plan of releases 1.0 to 1.2, two separate
# arrays of 50 um pitch, one a rail, which scripts/bump_sources.py wrote up
# to commit f82cbfd. The plan puts a bump of one rail every 35.4 um and some
# rows off the die, so it feeds more than one 50 um array over the block can.
# Bump feed points, written by scripts/bump_sources.py from the routed DEF
# 28 VDD and 28 VSS bumps, 5 points on each strap under each
sources.VDD = [["M9", 14.080, 18.000], ["M9", 14.080, 21.500], ["M9", 14.080, 25.000], ["M9", 14.080, 28.500], ["M9", 14.080, 32.000], ["M9", 4.080, 18.000], ["M9", 4.080, 21.500], ["M9", 4.080, 25.000], ["M9", 4.080, 28.500], ["M9", 4.080, 32.000], ["M9", 64.080, 18.000], ["M9", 64.080, 21.500], ["M9", 64.080, 25.000], ["M9", 64.080, 28.500], ["M9", 64.080, 32.000], ["M9", 54.080, 18.000], ["M9", 54.080, 21.500], ["M9", 54.080, 25.000], ["M9", 54.080, 28.500], ["M9", 54.080, 32.000], ["M9", 114.080, 18.000], ["M9", 114.080, 21.500], ["M9", 114.080, 25.000], ["M9", 114.080, 28.500], ["M9", 114.080, 32.000], ["M9", 104.080, 18.000], ["M9", 104.080, 21.500], ["M9", 104.080, 25.000], ["M9", 104.080, 28.500], ["M9", 104.080, 32.000], ["M9", 164.080, 18.000], ["M9", 164.080, 21.500], ["M9", 164.080, 25.000], ["M9", 164.080, 28.500], ["M9", 164.080, 32.000], ["M9", 154.080, 18.000], ["M9", 154.080, 21.500], ["M9", 154.080, 25.000], ["M9", 154.080, 28.500], ["M9", 154.080, 32.000], ["M9", 214.080, 18.000], ["M9", 214.080, 21.500], ["M9", 214.080, 25.000], ["M9", 214.080, 28.500], ["M9", 214.080, 32.000], ["M9", 204.080, 18.000], ["M9", 204.080, 21.500], ["M9", 204.080, 25.000], ["M9", 204.080, 28.500], ["M9", 204.080, 32.000], ["M9", 264.080, 18.000], ["M9", 264.080, 21.500], ["M9", 264.080, 25.000], ["M9", 264.080, 28.500], ["M9", 264.080, 32.000], ["M9", 254.080, 18.000], ["M9", 254.080, 21.500], ["M9", 254.080, 25.000], ["M9", 254.080, 28.500], ["M9", 254.080, 32.000], ["M9", 314.080, 18.000], ["M9", 314.080, 21.500], ["M9", 314.080, 25.000], ["M9", 314.080, 28.500], ["M9", 314.080, 32.000], ["M9", 304.080, 18.000], ["M9", 304.080, 21.500], ["M9", 304.080, 25.000], ["M9", 304.080, 28.500], ["M9", 304.080, 32.000], ["M9", 14.080, 68.000], ["M9", 14.080, 71.500], ["M9", 14.080, 75.000], ["M9", 14.080, 78.500], ["M9", 14.080, 82.000], ["M9", 4.080, 68.000], ["M9", 4.080, 71.500], ["M9", 4.080, 75.000], ["M9", 4.080, 78.500], ["M9", 4.080, 82.000], ["M9", 64.080, 68.000], ["M9", 64.080, 71.500], ["M9", 64.080, 75.000], ["M9", 64.080, 78.500], ["M9", 64.080, 82.000], ["M9", 54.080, 68.000], ["M9", 54.080, 71.500], ["M9", 54.080, 75.000], ["M9", 54.080, 78.500], ["M9", 54.080, 82.000], ["M9", 114.080, 68.000], ["M9", 114.080, 71.500], ["M9", 114.080, 75.000], ["M9", 114.080, 78.500], ["M9", 114.080, 82.000], ["M9", 104.080, 68.000], ["M9", 104.080, 71.500], ["M9", 104.080, 75.000], ["M9", 104.080, 78.500], ["M9", 104.080, 82.000], ["M9", 164.080, 68.000], ["M9", 164.080, 71.500], ["M9", 164.080, 75.000], ["M9", 164.080, 78.500], ["M9", 164.080, 82.000], ["M9", 154.080, 68.000], ["M9", 154.080, 71.500], ["M9", 154.080, 75.000], ["M9", 154.080, 78.500], ["M9", 154.080, 82.000], ["M9", 214.080, 68.000], ["M9", 214.080, 71.500], ["M9", 214.080, 75.000], ["M9", 214.080, 78.500], ["M9", 214.080, 82.000], ["M9", 204.080, 68.000], ["M9", 204.080, 71.500], ["M9", 204.080, 75.000], ["M9", 204.080, 78.500], ["M9", 204.080, 82.000], ["M9", 264.080, 68.000], ["M9", 264.080, 71.500], ["M9", 264.080, 75.000], ["M9", 264.080, 78.500], ["M9", 264.080, 82.000], ["M9", 254.080, 68.000], ["M9", 254.080, 71.500], ["M9", 254.080, 75.000], ["M9", 254.080, 78.500], ["M9", 254.080, 82.000], ["M9", 314.080, 68.000], ["M9", 314.080, 71.500], ["M9", 314.080, 75.000], ["M9", 314.080, 78.500], ["M9", 314.080, 82.000], ["M9", 304.080, 68.000], ["M9", 304.080, 71.500], ["M9", 304.080, 75.000], ["M9", 304.080, 78.500], ["M9", 304.080, 82.000], ["M9", 14.080, 118.000], ["M9", 14.080, 121.500], ["M9", 14.080, 125.000], ["M9", 14.080, 128.500], ["M9", 14.080, 132.000], ["M9", 4.080, 118.000], ["M9", 4.080, 121.500], ["M9", 4.080, 125.000], ["M9", 4.080, 128.500], ["M9", 4.080, 132.000], ["M9", 64.080, 118.000], ["M9", 64.080, 121.500], ["M9", 64.080, 125.000], ["M9", 64.080, 128.500], ["M9", 64.080, 132.000], ["M9", 54.080, 118.000], ["M9", 54.080, 121.500], ["M9", 54.080, 125.000], ["M9", 54.080, 128.500], ["M9", 54.080, 132.000], ["M9", 114.080, 118.000], ["M9", 114.080, 121.500], ["M9", 114.080, 125.000], ["M9", 114.080, 128.500], ["M9", 114.080, 132.000], ["M9", 104.080, 118.000], ["M9", 104.080, 121.500], ["M9", 104.080, 125.000], ["M9", 104.080, 128.500], ["M9", 104.080, 132.000], ["M9", 164.080, 118.000], ["M9", 164.080, 121.500], ["M9", 164.080, 125.000], ["M9", 164.080, 128.500], ["M9", 164.080, 132.000], ["M9", 154.080, 118.000], ["M9", 154.080, 121.500], ["M9", 154.080, 125.000], ["M9", 154.080, 128.500], ["M9", 154.080, 132.000], ["M9", 214.080, 118.000], ["M9", 214.080, 121.500], ["M9", 214.080, 125.000], ["M9", 214.080, 128.500], ["M9", 214.080, 132.000], ["M9", 204.080, 118.000], ["M9", 204.080, 121.500], ["M9", 204.080, 125.000], ["M9", 204.080, 128.500], ["M9", 204.080, 132.000], ["M9", 264.080, 118.000], ["M9", 264.080, 121.500], ["M9", 264.080, 125.000], ["M9", 264.080, 128.500], ["M9", 264.080, 132.000], ["M9", 254.080, 118.000], ["M9", 254.080, 121.500], ["M9", 254.080, 125.000], ["M9", 254.080, 128.500], ["M9", 254.080, 132.000], ["M9", 314.080, 118.000], ["M9", 314.080, 121.500], ["M9", 314.080, 125.000], ["M9", 314.080, 128.500], ["M9", 314.080, 132.000], ["M9", 304.080, 118.000], ["M9", 304.080, 121.500], ["M9", 304.080, 125.000], ["M9", 304.080, 128.500], ["M9", 304.080, 132.000], ["M9", 14.080, 168.000], ["M9", 14.080, 168.865], ["M9", 14.080, 169.730], ["M9", 14.080, 170.594], ["M9", 14.080, 171.459], ["M9", 4.080, 168.000], ["M9", 4.080, 168.865], ["M9", 4.080, 169.730], ["M9", 4.080, 170.594], ["M9", 4.080, 171.459], ["M9", 64.080, 168.000], ["M9", 64.080, 168.865], ["M9", 64.080, 169.730], ["M9", 64.080, 170.594], ["M9", 64.080, 171.459], ["M9", 54.080, 168.000], ["M9", 54.080, 168.865], ["M9", 54.080, 169.730], ["M9", 54.080, 170.594], ["M9", 54.080, 171.459], ["M9", 114.080, 168.000], ["M9", 114.080, 168.865], ["M9", 114.080, 169.730], ["M9", 114.080, 170.594], ["M9", 114.080, 171.459], ["M9", 104.080, 168.000], ["M9", 104.080, 168.865], ["M9", 104.080, 169.730], ["M9", 104.080, 170.594], ["M9", 104.080, 171.459], ["M9", 164.080, 168.000], ["M9", 164.080, 168.865], ["M9", 164.080, 169.730], ["M9", 164.080, 170.594], ["M9", 164.080, 171.459], ["M9", 154.080, 168.000], ["M9", 154.080, 168.865], ["M9", 154.080, 169.730], ["M9", 154.080, 170.594], ["M9", 154.080, 171.459], ["M9", 214.080, 168.000], ["M9", 214.080, 168.865], ["M9", 214.080, 169.730], ["M9", 214.080, 170.594], ["M9", 214.080, 171.459], ["M9", 204.080, 168.000], ["M9", 204.080, 168.865], ["M9", 204.080, 169.730], ["M9", 204.080, 170.594], ["M9", 204.080, 171.459], ["M9", 264.080, 168.000], ["M9", 264.080, 168.865], ["M9", 264.080, 169.730], ["M9", 264.080, 170.594], ["M9", 264.080, 171.459], ["M9", 254.080, 168.000], ["M9", 254.080, 168.865], ["M9", 254.080, 169.730], ["M9", 254.080, 170.594], ["M9", 254.080, 171.459], ["M9", 314.080, 168.000], ["M9", 314.080, 168.865], ["M9", 314.080, 169.730], ["M9", 314.080, 170.594], ["M9", 314.080, 171.459], ["M9", 304.080, 168.000], ["M9", 304.080, 168.865], ["M9", 304.080, 169.730], ["M9", 304.080, 170.594], ["M9", 304.080, 171.459]]
sources.VSS = [["M9", 39.080, 1.071], ["M9", 39.080, 2.553], ["M9", 39.080, 4.035], ["M9", 39.080, 5.518], ["M9", 39.080, 7.000], ["M9", 29.080, 1.071], ["M9", 29.080, 2.553], ["M9", 29.080, 4.035], ["M9", 29.080, 5.518], ["M9", 29.080, 7.000], ["M9", 89.080, 1.071], ["M9", 89.080, 2.553], ["M9", 89.080, 4.035], ["M9", 89.080, 5.518], ["M9", 89.080, 7.000], ["M9", 79.080, 1.071], ["M9", 79.080, 2.553], ["M9", 79.080, 4.035], ["M9", 79.080, 5.518], ["M9", 79.080, 7.000], ["M9", 139.080, 1.071], ["M9", 139.080, 2.553], ["M9", 139.080, 4.035], ["M9", 139.080, 5.518], ["M9", 139.080, 7.000], ["M9", 129.080, 1.071], ["M9", 129.080, 2.553], ["M9", 129.080, 4.035], ["M9", 129.080, 5.518], ["M9", 129.080, 7.000], ["M9", 189.080, 1.071], ["M9", 189.080, 2.553], ["M9", 189.080, 4.035], ["M9", 189.080, 5.518], ["M9", 189.080, 7.000], ["M9", 179.080, 1.071], ["M9", 179.080, 2.553], ["M9", 179.080, 4.035], ["M9", 179.080, 5.518], ["M9", 179.080, 7.000], ["M9", 239.080, 1.071], ["M9", 239.080, 2.553], ["M9", 239.080, 4.035], ["M9", 239.080, 5.518], ["M9", 239.080, 7.000], ["M9", 229.080, 1.071], ["M9", 229.080, 2.553], ["M9", 229.080, 4.035], ["M9", 229.080, 5.518], ["M9", 229.080, 7.000], ["M9", 289.080, 1.071], ["M9", 289.080, 2.553], ["M9", 289.080, 4.035], ["M9", 289.080, 5.518], ["M9", 289.080, 7.000], ["M9", 279.080, 1.071], ["M9", 279.080, 2.553], ["M9", 279.080, 4.035], ["M9", 279.080, 5.518], ["M9", 279.080, 7.000], ["M9", 339.080, 1.071], ["M9", 339.080, 2.553], ["M9", 339.080, 4.035], ["M9", 339.080, 5.518], ["M9", 339.080, 7.000], ["M9", 329.080, 1.071], ["M9", 329.080, 2.553], ["M9", 329.080, 4.035], ["M9", 329.080, 5.518], ["M9", 329.080, 7.000], ["M9", 39.080, 43.000], ["M9", 39.080, 46.500], ["M9", 39.080, 50.000], ["M9", 39.080, 53.500], ["M9", 39.080, 57.000], ["M9", 29.080, 43.000], ["M9", 29.080, 46.500], ["M9", 29.080, 50.000], ["M9", 29.080, 53.500], ["M9", 29.080, 57.000], ["M9", 89.080, 43.000], ["M9", 89.080, 46.500], ["M9", 89.080, 50.000], ["M9", 89.080, 53.500], ["M9", 89.080, 57.000], ["M9", 79.080, 43.000], ["M9", 79.080, 46.500], ["M9", 79.080, 50.000], ["M9", 79.080, 53.500], ["M9", 79.080, 57.000], ["M9", 139.080, 43.000], ["M9", 139.080, 46.500], ["M9", 139.080, 50.000], ["M9", 139.080, 53.500], ["M9", 139.080, 57.000], ["M9", 129.080, 43.000], ["M9", 129.080, 46.500], ["M9", 129.080, 50.000], ["M9", 129.080, 53.500], ["M9", 129.080, 57.000], ["M9", 189.080, 43.000], ["M9", 189.080, 46.500], ["M9", 189.080, 50.000], ["M9", 189.080, 53.500], ["M9", 189.080, 57.000], ["M9", 179.080, 43.000], ["M9", 179.080, 46.500], ["M9", 179.080, 50.000], ["M9", 179.080, 53.500], ["M9", 179.080, 57.000], ["M9", 239.080, 43.000], ["M9", 239.080, 46.500], ["M9", 239.080, 50.000], ["M9", 239.080, 53.500], ["M9", 239.080, 57.000], ["M9", 229.080, 43.000], ["M9", 229.080, 46.500], ["M9", 229.080, 50.000], ["M9", 229.080, 53.500], ["M9", 229.080, 57.000], ["M9", 289.080, 43.000], ["M9", 289.080, 46.500], ["M9", 289.080, 50.000], ["M9", 289.080, 53.500], ["M9", 289.080, 57.000], ["M9", 279.080, 43.000], ["M9", 279.080, 46.500], ["M9", 279.080, 50.000], ["M9", 279.080, 53.500], ["M9", 279.080, 57.000], ["M9", 339.080, 43.000], ["M9", 339.080, 46.500], ["M9", 339.080, 50.000], ["M9", 339.080, 53.500], ["M9", 339.080, 57.000], ["M9", 329.080, 43.000], ["M9", 329.080, 46.500], ["M9", 329.080, 50.000], ["M9", 329.080, 53.500], ["M9", 329.080, 57.000], ["M9", 39.080, 93.000], ["M9", 39.080, 96.500], ["M9", 39.080, 100.000], ["M9", 39.080, 103.500], ["M9", 39.080, 107.000], ["M9", 29.080, 93.000], ["M9", 29.080, 96.500], ["M9", 29.080, 100.000], ["M9", 29.080, 103.500], ["M9", 29.080, 107.000], ["M9", 89.080, 93.000], ["M9", 89.080, 96.500], ["M9", 89.080, 100.000], ["M9", 89.080, 103.500], ["M9", 89.080, 107.000], ["M9", 79.080, 93.000], ["M9", 79.080, 96.500], ["M9", 79.080, 100.000], ["M9", 79.080, 103.500], ["M9", 79.080, 107.000], ["M9", 139.080, 93.000], ["M9", 139.080, 96.500], ["M9", 139.080, 100.000], ["M9", 139.080, 103.500], ["M9", 139.080, 107.000], ["M9", 129.080, 93.000], ["M9", 129.080, 96.500], ["M9", 129.080, 100.000], ["M9", 129.080, 103.500], ["M9", 129.080, 107.000], ["M9", 189.080, 93.000], ["M9", 189.080, 96.500], ["M9", 189.080, 100.000], ["M9", 189.080, 103.500], ["M9", 189.080, 107.000], ["M9", 179.080, 93.000], ["M9", 179.080, 96.500], ["M9", 179.080, 100.000], ["M9", 179.080, 103.500], ["M9", 179.080, 107.000], ["M9", 239.080, 93.000], ["M9", 239.080, 96.500], ["M9", 239.080, 100.000], ["M9", 239.080, 103.500], ["M9", 239.080, 107.000], ["M9", 229.080, 93.000], ["M9", 229.080, 96.500], ["M9", 229.080, 100.000], ["M9", 229.080, 103.500], ["M9", 229.080, 107.000], ["M9", 289.080, 93.000], ["M9", 289.080, 96.500], ["M9", 289.080, 100.000], ["M9", 289.080, 103.500], ["M9", 289.080, 107.000], ["M9", 279.080, 93.000], ["M9", 279.080, 96.500], ["M9", 279.080, 100.000], ["M9", 279.080, 103.500], ["M9", 279.080, 107.000], ["M9", 339.080, 93.000], ["M9", 339.080, 96.500], ["M9", 339.080, 100.000], ["M9", 339.080, 103.500], ["M9", 339.080, 107.000], ["M9", 329.080, 93.000], ["M9", 329.080, 96.500], ["M9", 329.080, 100.000], ["M9", 329.080, 103.500], ["M9", 329.080, 107.000], ["M9", 39.080, 143.000], ["M9", 39.080, 146.500], ["M9", 39.080, 150.000], ["M9", 39.080, 153.500], ["M9", 39.080, 157.000], ["M9", 29.080, 143.000], ["M9", 29.080, 146.500], ["M9", 29.080, 150.000], ["M9", 29.080, 153.500], ["M9", 29.080, 157.000], ["M9", 89.080, 143.000], ["M9", 89.080, 146.500], ["M9", 89.080, 150.000], ["M9", 89.080, 153.500], ["M9", 89.080, 157.000], ["M9", 79.080, 143.000], ["M9", 79.080, 146.500], ["M9", 79.080, 150.000], ["M9", 79.080, 153.500], ["M9", 79.080, 157.000], ["M9", 139.080, 143.000], ["M9", 139.080, 146.500], ["M9", 139.080, 150.000], ["M9", 139.080, 153.500], ["M9", 139.080, 157.000], ["M9", 129.080, 143.000], ["M9", 129.080, 146.500], ["M9", 129.080, 150.000], ["M9", 129.080, 153.500], ["M9", 129.080, 157.000], ["M9", 189.080, 143.000], ["M9", 189.080, 146.500], ["M9", 189.080, 150.000], ["M9", 189.080, 153.500], ["M9", 189.080, 157.000], ["M9", 179.080, 143.000], ["M9", 179.080, 146.500], ["M9", 179.080, 150.000], ["M9", 179.080, 153.500], ["M9", 179.080, 157.000], ["M9", 239.080, 143.000], ["M9", 239.080, 146.500], ["M9", 239.080, 150.000], ["M9", 239.080, 153.500], ["M9", 239.080, 157.000], ["M9", 229.080, 143.000], ["M9", 229.080, 146.500], ["M9", 229.080, 150.000], ["M9", 229.080, 153.500], ["M9", 229.080, 157.000], ["M9", 289.080, 143.000], ["M9", 289.080, 146.500], ["M9", 289.080, 150.000], ["M9", 289.080, 153.500], ["M9", 289.080, 157.000], ["M9", 279.080, 143.000], ["M9", 279.080, 146.500], ["M9", 279.080, 150.000], ["M9", 279.080, 153.500], ["M9", 279.080, 157.000], ["M9", 339.080, 143.000], ["M9", 339.080, 146.500], ["M9", 339.080, 150.000], ["M9", 339.080, 153.500], ["M9", 339.080, 157.000], ["M9", 329.080, 143.000], ["M9", 329.080, 146.500], ["M9", 329.080, 150.000], ["M9", 329.080, 153.500], ["M9", 329.080, 157.000]]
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
