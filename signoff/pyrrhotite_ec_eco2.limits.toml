# Pyrrhotite-EC sign-off limits after the metal-only ECO, from the block specification; the same as the base block's
kind = "block"
kit = "asap7"

# ceiling: twice the planned 84,000 cells
cells = 168000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power while accessed
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 6.0

# functional mode clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# syntax engine ports, inner notch edges
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bitstream ports, west edge
[[timing.port]]
name = "bs_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# codec DMA context port, south edge
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# configuration ring, south edge, on the ring clock
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_shift"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# core reset, test and any other port
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput of the sustained workload: four lanes, four symbols every three cycles
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1333

# decode latency without contention
[[goal]]
figure = "bench_decode_latency_cycles"
max = 7

# outline at RTL freeze: the bounding box of the L that 62% starting utilization gave (333.5 x 256.8 um)
[[goal]]
figure = "die_area_um2"
max = 85650
