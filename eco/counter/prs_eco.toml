# prs parser block, release 1.1: the NO_MATCHES counter as an ECO on the 1.0
# layout. The design is the copy of the sources with the patches in eco/.
# The ECO starts from the 1.0 final database: its frozen table, with the
# cells that the change removed, is written by make eco_frozen. Ports, pins,
# outline and the place of every other 1.0 cell stay, and the clock tree
# changes only by the new counter's clock. The router keeps to M1 to M7, so
# the grid's M8 and M9 stay as they are.
include = ["signoff/prs.limits.toml", "signoff/prs.sources.toml", "signoff/prs_eco.frozen.toml"]
design = "$eco_dir/src/design.json"
patience = 3

# The block keeps its name, so that release 1.1 is held to the record of the
# figures that release 1.0 set, until a run of its own renews them.
name = "prs"

# Folders of the netlist and the layout; a run on a saved copy sets them by -D.
# The power run is the virus unless -D names another run and its window.
[vars]
eco_dir = "build/eco"
layout_dir = "build/flow"
power_run = "test=virus"
power_from = "window_start_ns"
power_to = "window_end_ns"

[files]
synth = "$eco_dir/synth/prs.v"
def = "$layout_dir/12_eco_counter.def"
gds = "$layout_dir/12_eco_counter.gds"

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

# The ECO's own targets, on the frozen figures. The patch of the change's own
# synthesis (build/eco/patch/patch.rpt) holds 238 cells: 35 registers and the
# clock gate, 138 gates of new cones, and 65 cells that add the counter's
# bit to the 32 read-data bits (an AND2, 32 AO21, 32 inverters).
[[goal]]
figure = "cells_added"
max = 479                      # the patch's 238 cells, the clock gate's 3 leaf buffers, and as many again for repair
[[goal]]
figure = "cells_removed"
max = 138                      # a 1.0 gate dies only where a copied cone replaces it: at most the 138 gates copied
[[goal]]
figure = "cells_resized"
max = 0                        # repair holds every 1.0 cell
[[goal]]
figure = "cells_moved"
max = 0                        # every 1.0 cell is locked while the new ones are placed
[[goal]]
figure = "nets_rerouted"
max = 636                      # the patch's 318 nets (173 copied, 65 of the added terms, 44 it joins, 36 endpoints), and as many again for repair, the scan links and the router's neighbours
