kind = "block"
kit = "ihp-sg13g2"
cells = 210000                        # twice the planned 105,000 placed cells

[limits]
ir_drop_pct = 3                       # static drop on each rail

[routing]
top_layer = "TopMetal1"               # TopMetal2 belongs to the chip's power
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.143                  # crossings and asynchronous inputs: one compute period

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.143                     # 140 MHz speed grade (release 1.4 and earlier: 7.692 ns, 130 MHz)
uncertainty_ns = [0.05, 0.214]        # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 13.333                    # 75 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0                      # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.1]                 # the sensor receiver abuts the west edge
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.8]                 # the scaler is across the die
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.0]                 # of the 13.3 ns fabric period
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]                # tester and chip scan routing, a quarter of the shift period
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_demosaic_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_median_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_conv3x3_cycles_per_quad"
max = 3.0                             # ceil(4 x 9 / 12) at the 12 lanes set after trial synthesis

# OUTLINE

[[goal]]
figure = "die_area_um2"
min = 4608000.0                       # 2400 x 1920 um (1.25:1), fixed at RTL freeze from 62% starting utilization
max = 4608000.0
