# rim.limits.toml: RIM sign-off limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 31,000 cells; this is the ceiling, twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name           = ["clk_dsp"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface, functional mode

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
load_ff   = 10.0

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff   = 20.0

[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff   = 10.0

# Test, BIST and all other ports, functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0

# Every port during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0

# Throughput and latency, from the bench's FIGURE lines

[[goal]]
figure = "bench_bin_cycles"
max    = 4400

[[goal]]
figure = "bench_max_latency_cycles"
max    = 6500

[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

[[goal]]
figure = "latency_spread_over_runs"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline at 52% utilization, frozen with the RTL: die 2,961.12 x 1,493.10 um
[[goal]]
figure = "die_area_um2"
max    = 4421300
