include = ["signoff/pvc_top.limits.toml", "flow/pvc_top/bumps.toml"]
name = "pvc_top-saturated-relocate"
design = "eco/saturated_relocate/pvc_top.json"

# the decks read eight partitions in full beside the top
patience = 3

[files]
synth = "build/eco/saturated_relocate/pvc_top/synth/pvc_top.v"
def = "build/eco/saturated_relocate/pvc_top/final.def"
gds = "build/eco/saturated_relocate/pvc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pvc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pvc_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "pvc_part"
lef = "build/eco/saturated_relocate/pvc_part/views/pvc_part.lef"
gds = "build/eco/saturated_relocate/pvc_part/final.gds"
lib = { slow = "build/eco/saturated_relocate/pvc_part/views/pvc_part_SS.lib", typical = "build/eco/saturated_relocate/pvc_part/views/pvc_part_TT.lib", fast = "build/eco/saturated_relocate/pvc_part/views/pvc_part_FF.lib" }
report = "build/signoff/pvc_part-saturated-relocate/report.json"

# the spare map handed off with the views
[[rebuilt]]
committed = "handoff/pvc_top_spares.csv"
built = "build/pvc_top/final_spares.csv"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and enters through pvc_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asynchronous at the port and enters through pvc_rst_sync on pclk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the clock gates that synthesis inferred from enables take test_mode on their test pins"

# apb bridge: four-phase handshake with held data in both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*"]
modes = ["func"]
reason = "request of the four-phase bridge from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge*"]
modes = ["func"]
reason = "acknowledge of the four-phase bridge from clk back into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reset_status*"]
modes = ["func"]
reason = "core reset status into pclk, so that an access that meets a core reset ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_*"]
modes = ["func"]
reason = "write flag, address and data held by the pclk side from before the request rises until the acknowledge falls; the clk side takes them only when it serves the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_*"]
modes = ["func"]
reason = "read data and error held by the clk side from before the acknowledge rises; the pclk side takes them only on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["rec_tlast"]
reason = "every record is one beat, so the interface fixes rec_tlast at 1"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register has bits above 25"

# hazards of the design review, each planted as a patch that the bench must catch
[[fault]]
patch = "build/eco/saturated_relocate/faults/release_before_action.patch"
fails = "bench:run/test=actstall"

[[fault]]
patch = "build/eco/saturated_relocate/faults/apb_reset_without_error.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "build/eco/saturated_relocate/faults/ready_in_reset_edge.patch"
fails = "bench:run/test=resets"

# Release 1.2's top, unchanged, around the patched partition.
[frozen]
start = "build/eco/saturated_relocate/pvc_top/base.odb"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "the change lies inside the partition, so the top's netlist and layout are release 1.2's"
