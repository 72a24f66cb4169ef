# Tern-DPD deep-capture derivative limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 33,000 cells; this is a ceiling at twice that
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.3

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.30

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# Sample streams and frame strobe
[[timing.port]]
name = ["tx_in_*", "frame_strobe"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["fwd_obs_*", "rev_obs_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["pa_out_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

# APB and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_max_sample_latency_cycles"
max = 15

[[goal]]
figure = "bench_max_estimate_latency_cycles"
max = 17

# Outline: the 3:2 die of 1334.40 x 2001.60 um that 52% starting utilization gives with
# three 1024x32 capture memories
[[goal]]
figure = "die_area_um2"
min = 2670920
max = 2670950

# The die's sides: the long side runs north to south and carries the west-edge pins
[[goal]]
figure = "die_width_um"
min = 1334.395
max = 1334.405

[[goal]]
figure = "die_height_um"
min = 2001.595
max = 2001.605
