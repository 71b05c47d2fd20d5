# Chameleon-DCMP four-decoder top: the specification's limits for the top level on ASAP7

kind  = "block"
kit   = "asap7"
cells = 92000                       # ceiling: twice the top level's own 46,000 synthesized cells

[limits]
ir_drop_pct = 0.8                   # the top's share of the 2% static drop, every macro active

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 for power

[timing]
max_delay_ns = 0.9                  # asynchronous reset inputs, one core period

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]     # hold as the core clock's

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name      = ["s_axis_*"]            # input stream, west edge; ready and room flags are outputs
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.315]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["m_axis_*"]            # output stream and error flags, east edge; ready is an input
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.315]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["fab_in_*", "fab_out_*"]   # pass-through bus on the fabric clock
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]                   # any other timed port in functional mode
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.315]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]                   # scan shift at 100 MHz: a quarter of the period outside
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Static IR drop: every macro taken as active. The window and input buffer
# SRAMs stand inside the tiles, whose own runs give them their power, and
# each tile counts here with its own run's power.
[power]
macro_mw.fakeram_256x128  = 1.5

# Throughput on the sustained workload: 64 KiB chunks compressed 2:1
[[goal]]
figure = "bench_output_bytes_per_cycle"
min    = 28.0

[[goal]]
figure = "bench_workload_chunk_bytes"
min    = 65536
max    = 65536

[[goal]]
figure = "bench_workload_compression_ratio"
min    = 1.95
max    = 2.05

# Outline of the frozen RTL at 61% starting utilization, 1.6:1: 35,861 um2 of
# cells and 106,836 um2 of SRAMs over both levels give a core of 611.8 x
# 382.4 um, and with the 2.16 um core margin a die of 238,243 um2 (1.5% either way)
[[goal]]
figure = "die_area_um2"
min    = 234700
max    = 241800
