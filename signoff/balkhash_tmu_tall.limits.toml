# Balkhash-TMU tall derivative sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the three-way block, whose RTL this derivative keeps.
# Sign-off allows 1.5 times this.
cells = 40000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings and asynchronous resets
[timing]
max_delay_ns = 7.0

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 15.15
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Segment and record streams, the neighbor abuts
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func", "shift"]
input_ns  = [0.1, 2.9]
output_ns = [0.0, 2.9]

# AHB-Lite on the fabric clock
[[timing.port]]
name      = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes     = ["func", "shift"]
input_ns  = [0.1, 6.8]
output_ns = [0.0, 6.8]
load_ff   = 20

# Scan ports, a quarter of the period of their clock
[[timing.port]]
name       = ["scan_in", "scan_out", "scan_en"]
modes      = ["func", "shift"]
input_pct  = [1, 25]
output_pct = [0, 25]

# Latency, one value in every run and at most 24 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max    = 24

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
min    = 0
max    = 0

# Sustained rate, one segment per two cycles
[[goal]]
figure = "bench_cycles_per_segment"
max    = 2.0

# Outline of the second chip's slot: the long edge runs north to south at
# near 1:1.6, and the core is sized for 53% starting utilization of the
# three-way netlist (about 2,205,000 um2 of die), within 2%
[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.55
max    = 1.65

[[goal]]
figure = "die_area_um2"
min    = 2160000
max    = 2250000
