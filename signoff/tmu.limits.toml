# Congleton-TMU top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["hdr_valid", "hdr_data"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["post_valid", "post_data"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["post_ready"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["evt_valid", "evt_data"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["evt_ready"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained workload: one header per 3 cycles, the specification's target with THREADS = 8
[[goal]]
figure = "bench_cycles_per_header"
max = 3.0

# Outline at eight threads: four engines at the starting utilization of 54% with spare cells, the top column, channels and strips, 2:1
[[goal]]
figure = "die_area_um2"
max = 96470
