# Ilion-PRS packet-header parser, one flat block: limits from the specification.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.4              # 3% of each rail at 1.25 times the power-virus power, judged at 1.0 times

[routing]
top_layer = "M7"               # signals on M1 to M7; M8 and M9 belong to the grid
top_supply_layer = "M9"

[power]
mode = "func"
corner = "SS"                  # the targets are at SS, 0.63 V, 100 C

# Clocks. JTAG first, then shift, then the functional clocks.
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "mbist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional and MBIST modes.
[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: heads per microsecond at the output, from the bench's FIGURE mpps line.
[[goal]]
figure = "bench_mpps"
min = 450.0

# Outline, fixed at RTL freeze: the L's bounding box, S = 274.32 um, from 53%
# utilization over the L at trial synthesis.
[[goal]]
figure = "die_area_um2"
max = 75252.0
