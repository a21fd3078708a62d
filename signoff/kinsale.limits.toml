# Kinsale-SIC receiver chip: sign-off limits from the specification.
# One level, the flat chip with its pad ring.

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this is the ceiling, twice that
cells = 64000

[limits]
# 2% per rail at 1.25 times full-load power is 1.6% at the full-load workload
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, 115.2 MHz in operation, 20 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.68

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 50.0

# ADC sample clock, 7.68 MHz
[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 130.2

# host link clock, 25 MHz
[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# ADC sample inputs
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func", "mbist"]
input_ns = [0.0, 58.0]

# host link, both directions
[[timing.port]]
name = ["host_in_*", "host_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan shift at 20 MHz, scan data on shared pads
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# board drivers and the 10 pF board load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# sustained full-load workload: sixteen packets decoded in each 4,096-sample step
[[goal]]
figure = "bench_packets_per_step"
min = 16
