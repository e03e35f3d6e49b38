include = "signoff/pvc_part.limits.toml"
design = "designs/pvc_part.json"

[files]
synth = "build/pvc_part/synth/pvc_part.v"
def = "build/pvc_part/final.def"
gds = "build/pvc_part/final.gds"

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

# the spare map handed off with the views
[[rebuilt]]
committed = "handoff/pvc_part_spares.csv"
built = "build/pvc_part/final_spares.csv"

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

# hazards of the design review, each planted as a patch that the bench must catch
[[fault]]
patch = "tests/cases/faults/short_codeword_completes.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/cases/faults/fill_length_error_lost.patch"
fails = "bench:run/test=vectors"

[[fault]]
patch = "tests/cases/faults/ready_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/ready_in_reset_edge.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/grant_one_cycle_late.patch"
fails = "bench:run/test=latency"

# the verdict rule of release 1.3 (a saturated count relocates whatever the
# check mask), planted wrong on its line of the verdict unit
[[fault]]
patch = "tests/cases/faults/old_rule.patch"
fails = "bench:run/test=vectors"

[[fault]]
patch = "tests/cases/faults/both_terms.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/cases/faults/other_lane.patch"
fails = "bench:run/test=hazards"
