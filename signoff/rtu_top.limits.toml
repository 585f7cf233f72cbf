# Block top: control, compaction and expansion, with sixteen lane tiles.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% static drop; each tile holds 0.5%

[routing]
top_layer = "M7"                   # signals to M7; M8 and M9 carry power

# Core clock: 937.5 MHz in the functional mode, 100 MHz in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Ring clock: 100 MHz in every mode, asynchronous to the core clock.
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Operand port, south edge: data, mask, valid in; ready out.
[[timing.port]]
name = ["opd_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Issue port, west edge: the scheduler sits farther away.
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]

# Result write port, south edge.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# Ring in and out, west edge, on the ring clock.
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads: a shader-core buffer on every input, a register-file bank input and its wire on every output.
[[timing.port]]
name = ["*_clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput with sixteen lanes, in proportion to the lane count; latency for waves of sixteen or fewer active threads.
[[goal]]
figure = "box_cycles_per_node_at_16_lanes"
value = "bench_box_cycles_per_node * bench_lanes / 16"
max = 2.0

[[goal]]
figure = "triangle_cycles_per_query_at_16_lanes"
value = "bench_triangle_cycles_per_query * bench_lanes / 16"
max = 1.25

[[goal]]
figure = "bench_box_latency_cycles"
max = 19

# Outline frozen with the RTL: 405.00 x 203.85 um, from 58% utilization in the tiles and 10 um channels.
[[goal]]
figure = "die_area_um2"
max = 82560
