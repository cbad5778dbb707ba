# Zipaquira-PWC limits

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.176

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# fabric clock, 400 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# request, response and shootdown
[[timing.port]]
name = ["req_*", "rsp_*", "sd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# snoop, fill and read request
[[timing.port]]
name = ["snp_*", "fill_*", "rd_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# primary hit and shootdown latency, in core cycles
[[goal]]
figure = "bench_hit_latency_max"
max = 8

[[goal]]
figure = "bench_shootdown_latency_max"
max = 6

# one lookup and one snoop per cycle, less fills and invalidates
[[goal]]
figure = "bench_lookup_shortfall"
max = 0

[[goal]]
figure = "bench_snoop_shortfall"
max = 0

# outline fixed at RTL freeze: synthesized standard cells and macros at 50% starting
# utilization, 1.5:1, give a core of 260.7 x 173.9 um in a die of 264.9 x 178.2 um
[[goal]]
figure = "die_area_um2"
max = 47210

# the tracker holds 32 walks, counted at the ports as the walks taken with every read stalled
[[goal]]
figure = "bench_tracker_walks"
min = 32
max = 32
