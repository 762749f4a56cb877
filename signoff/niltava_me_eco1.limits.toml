# niltava_me_eco1: the specification's limits for the released block with ECO 1
kind = "block"
kit = "asap7"
cells = 100000                  # twice the requirements' estimate of about 50,000 cells

[limits]
ir_drop_pct = 2.0               # per rail

[routing]
top_layer = "M7"                # signals on M1 to M7

[power.macro_mw]                # IR-drop estimates per macro instance
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

# Clocks: core 1.125 GHz, register port 250 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan ports: 40% of the clock that times them, in both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Functional interfaces: each budget holds both directions
[[timing.port]]
name = ["refill_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cmd_*", "src_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and anything left in func; every port during shift
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one CU within 8,192/C + 1,500 cycles, and 1080p60 on average
[[goal]]
figure = "cu_cycle_margin"
value = "8192 / bench_sad_columns + 1500 - bench_cu_cycles"
min = 0

[[goal]]
figure = "bench_cu_interval"
max = 2298

# Outline, fixed at RTL freeze: 1.6:1 at 53% utilisation of the frozen netlist (core 265.356 x 166.050 um)
[[goal]]
figure = "die_area_um2"
max = 45910
