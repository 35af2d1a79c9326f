include = ["signoff/palmas_toe.limits.toml", "signoff/palmas_toe.bumps.toml"]
name = "palmas_toe_eco"
design = "design.json"

# cfg_clk is core_clk divided by two from the same PLL, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# the layout that is judged, or with -D eco_def=DEF the round that an extraction reads
[vars]
eco_def = "build/eco/final/palmas_toe.def"

# the ECO changes no logic, so the base's synthesized netlist stays the reference
[files]
synth = "build/flow/synth/palmas_toe.v"
def = "$eco_def"
gds = "build/eco/final/palmas_toe.gds"

[[mode]]
name = "func"
sdc = ["flow/palmas_toe_func.sdc"]
vars = { core_period = "840" }

[[mode]]
name = "shift"
sdc = ["flow/palmas_toe_shift.sdc"]

# the sustained workload at the ECO's period, which the bench takes as a plusarg
[power]
workload = "test=sustained +period_ns=0.840"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# core-bound and cfg register transfers offered around the edge at which the core enters reset, with
# both cfg_clk phases
[[extra_bench]]
top = "core_reset_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tests/unit/core_reset_tb.sv"]
plusargs = ["+transfer=counter", "+transfer=read", "+transfer=install", "+transfer=data", "+transfer=id", "+transfer=split"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port is sampled by the two-flop reset synchronizer of its domain, which gives its assertion and its release, and core_rst_n also by the AXI4-Lite slave's two synchronizers on cfg_clk, one from each edge, which gate its readies for core-bound transfers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset as a synchronous input"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset of an AXI4-Lite address is ignored, as the interface manual's port table says"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL leaves scan_in unread and ties scan_out low"

# ports that the specification's budgets leave out in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# the routed base: logic, pins and outline stay, and the grid on M8 and M9 is not touched
[frozen]
start = "build/flow/final/palmas_toe.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# the ECO revision's clock
[[goal]]
figure = "period_ns"
max = 0.840

# instances added, resized or moved over all rounds, in percent of the base's instances: standard cells and the
# 20 macros, without fill, tap and end cells. A cell that was resized and moved counts twice, so the figure errs high.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed + 20)"
max = 3.0

# the AXI4-Lite slave's falling-edge copy of the core reset gates the readies, which leave half a cfg_clk
# cycle later, so it is clocked from the port ahead of the tree to meet the 45% output budget
[[timing.offset]]
name = ["u_core_axil_reset.stage2_fall_n*"]
reason = "launches at the falling edge of cfg_clk into axil_awready, axil_wready and axil_arready, whose budget leaves 62 ps after the half cycle, so it is clocked from the cfg_clk port ahead of the tree"

# the core's first reset stage samples core_rst_n before the slave's first stages, so it is clocked from the
# core_clk pin ahead of the tree; it is a port register in shift mode only, where the reset is a synchronous input
[[timing.offset]]
name = ["u_core_reset.stage1_n*"]
reason = "clocked from the core_clk pin ahead of the tree so that it samples core_rst_n before the AXI4-Lite slave's first stages, and the slave never sees a core reset later than the core"
