include = "signoff/pvc_part.limits.toml"
name = "pvc_part-saturated-relocate"
design = "eco/saturated_relocate/pvc_part.json"

[files]
synth = "build/eco/saturated_relocate/pvc_part/synth/pvc_part.v"
def = "build/eco/saturated_relocate/pvc_part/final.def"
gds = "build/eco/saturated_relocate/pvc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pvc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pvc_part/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# pin budgets, derived from the top's port budgets in the specification (Interface budgets)
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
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
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evt_fill_error"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the change's spare map, with the spares that it took marked
[[rebuilt]]
committed = "handoff/pvc_part_saturated_relocate_spares.csv"
built = "build/eco/saturated_relocate/pvc_part/final_spares.csv"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters through pvc_rst_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the clock gates that synthesis inferred from enables take test_mode on their test pins"

# hazards of the design review, each planted in the patched copy, which the bench must catch
[[fault]]
patch = "build/eco/saturated_relocate/faults/short_codeword_completes.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "build/eco/saturated_relocate/faults/fill_length_error_lost.patch"
fails = "bench:run/test=vectors"

[[fault]]
patch = "build/eco/saturated_relocate/faults/ready_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "build/eco/saturated_relocate/faults/ready_in_reset_edge.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "build/eco/saturated_relocate/faults/grant_one_cycle_late.patch"
fails = "bench:run/test=latency"

# the changed line of the verdict unit, planted wrong in the patched copy
[[fault]]
patch = "eco/saturated_relocate/faults/old_rule.patch"
fails = "bench:run/test=vectors"

[[fault]]
patch = "eco/saturated_relocate/faults/both_terms.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "eco/saturated_relocate/faults/other_lane.patch"
fails = "bench:run/test=hazards"

# A metal-only change: every cell of release 1.2, fill included, stays where
# it stood, and only the nets that the spare cells joined are routed again.
[frozen]
start = "build/pvc_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the change is made on spare cells in metal alone, on release 1.2's routed partition"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
