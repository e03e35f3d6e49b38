# pvc_top, the shared logic over eight pvc_part partitions: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[power]
corner = "SS"

[timing]
max_delay_ns = 0.8333

# clocks: shift first, so that the 10 ns scan clock never binds to a functional entry
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets from the mean clock arrival at the registers
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_slot_cycles"
max = 1536

[[goal]]
figure = "bench_max_record_latency"
max = 16

# outline fixed at RTL freeze: die 1,450 x 200 um
[[goal]]
figure = "die_area_um2"
min = 289990
max = 290010
