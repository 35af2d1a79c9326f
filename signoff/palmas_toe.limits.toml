kind = "block"
kit = "asap7"

# first estimated at about 50,000 cells as placed; the first synthesis counted 92,065 with four
# reassembly contexts and RTL freeze 1.1 counts 79,685, and the size check holds synthesis to 1.5 times this
cells = 100000

[timing]
max_delay_ns = 0.8

# functional clocks; cfg_clk is core_clk divided by two, edges aligned
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.739
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# MAC receive stream, abutting on the west edge
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# host DMA on the east edge, across the die
[[timing.port]]
name = "pay_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on cfg_clk, north edge
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# host read-data pass-through on fab_clk, north in and south out
[[timing.port]]
name = "fbus_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# line rate: one 64-byte frame every four cycles, from the sustained run
[[goal]]
figure = "bench_cycles_per_packet"
max = 4.0

# last beat to descriptor, without contention
[[goal]]
figure = "bench_descriptor_latency"
max = 12

# outline fixed at RTL freeze 1.1: 50% starting utilization, 1.2 wide to 1 high (die 269.568 x 224.640 um);
# release 1.0's outline was 273.942 x 228.420 um
[[goal]]
figure = "die_area_um2"
max = 60556
