# Monohull-PAG put aggregator, flat at 1.4 GHz on ASAP7

kind = "block"
kit = "asap7"
cells = 164000                     # ceiling: twice the estimate of 82,000 placed cells

[limits]
ir_drop_pct = 2.5                  # per rail

[timing]
max_delay_ns = 0.7                 # crossings and the asynchronous reset pins

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714                  # 1.4 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["sa_*", "sb_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"                   # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_128x64 = 1.5

# GOALS
[[goal]]
figure = "bench_store_rate"        # stores accepted per cycle, both ports, workload window
min = 1.95

[[goal]]
figure = "bench_max_full_flush_latency"   # cycles from the filling store's acceptance to its first egress beat
max = 10

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen at RTL freeze: 331.992 x 151.740 um, 2.2:1, 62% starting utilization
max = 50377
