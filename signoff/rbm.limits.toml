# Kurume-RBM sign-off limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

# SRAM views are typical only, and the kit's cells are 1.4 to 1.6 times slower at SS than at TT
typical_view_derate_percent = 40

[timing]
max_delay_ns = 1.111

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.067]

# West edge
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "retx_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# East edge
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# North edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Scan ports in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM load for IR, each macro accessed every cycle
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.8
macro_mw.fakeregfile_128x64 = 1.8

[[goal]]
figure = "bench_relink_cycles"
max = 8192

[[goal]]
figure = "bench_peak_cycles"
max = 4128

# Outline fixed at RTL freeze: 55% of the synthesized cell and macro area, 3:2
[[goal]]
figure = "die_area_um2"
max = 34750
