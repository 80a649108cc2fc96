kind = "block"
kit = "asap7"

# about 50,000 instances planned; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counted at 6 mW for static drop
[power.macro_mw]
fakeram7_64x256 = 6.0

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# root port ingress
[[timing.port]]
name = ["ingress*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# root port egress
[[timing.port]]
name = ["egress*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# flush acks
[[timing.port]]
name = ["ack*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]

# host streams to the fabric across the die
[[timing.port]]
name = ["host*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# configuration and reset
[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# boundary drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained alternating peer and host writes
[[goal]]
figure = "bench_pair_cycles"
max = 100

# flush ack to first host beat, no contention
[[goal]]
figure = "bench_max_release_cycles"
max = 5

# outline fixed at RTL freeze: 362.61 x 226.80 um, 1.6:1 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 82230
max = 82250

[[goal]]
figure = "die_width_um"
min = 362.5
max = 362.7
