# prs parser block: sign-off configuration
include = ["signoff/prs.limits.toml", "signoff/prs.sources.toml"]
design = "design.json"
patience = 3

# Folders of the netlist and the layout; a run on a saved copy sets them by -D.
# The power run is the virus unless -D names another run and its window.
[vars]
synth_dir = "build/synth"
layout_dir = "build/flow"
power_run = "test=virus"
power_from = "window_start_ns"
power_to = "window_end_ns"

[files]
synth = "$synth_dir/prs.v"
def = "$layout_dir/12_recover.def"
gds = "$layout_dir/12_recover.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/prs_mbist.sdc"]

# Port budgets beyond the locked ones: resets, test pins, and every port in shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_cfg_n"
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "t*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Macro power follows the specification's figures (3.5 and 0.8 mW when accessed
# every cycle at 900 MHz) through views derived by scripts/macro_views.py, which
# change nothing but internal power. The kit has one Liberty file a macro, so
# one view serves every corner.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
lib = { slow = "build/macro_views/fakeram7_64x256.lib", typical = "build/macro_views/fakeram7_64x256.lib", fast = "build/macro_views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
lib = { slow = "build/macro_views/fakeram7_64x28.lib", typical = "build/macro_views/fakeram7_64x28.lib", fast = "build/macro_views/fakeram7_64x28.lib" }

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core flops to clk_cfg flops"

# Crossings between the TAP and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_tap.mbist_start"]
reason = "BIST start request into clk_core and BIST done into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.status_shift"]
reason = "the fail bits are final one cycle before done rises and are captured only while the synchronized done is set"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset of the TAP alone; TMS is held high while it is released, so the TAP stays in Test-Logic-Reset whichever tck edge first sees the release"

# Release 1.2 recovers power and area on a new layout. Release 1.1 drew
# 53.09 mW in the virus window at SS, 26.4 mW of it in standard cells and
# 26.7 mW in the macros. Standard cells are to draw 8% less (24.3 mW), so
# with the macros' share unchanged the block draws at most 51.0 mW.
[[goal]]
figure = "power_mw"
max = 51.0

# Release 1.1 placed 17,242.7 um2 of cells; 1.2 is to need at most 17,000
[[goal]]
figure = "cell_area_um2"
max = 17000.0
