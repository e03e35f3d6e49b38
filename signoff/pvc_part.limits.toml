# pvc_part, the partition placed eight times: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.8 }

[timing]
max_delay_ns = 0.8333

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

# outline fixed at RTL freeze: die 174.528 x 148.77 um, core at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 25960
max = 25970
