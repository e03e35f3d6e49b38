include = ["signoff/pvc_top.limits.toml", "flow/pvc_top/bumps.toml"]
design = "designs/pvc_top.json"

[files]
synth = "build/pvc_top/synth/pvc_top.v"
def = "build/pvc_top/final.def"
gds = "build/pvc_top/final.gds"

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
lef = "build/pvc_part/views/pvc_part.lef"
gds = "build/pvc_part/final.gds"
lib = { slow = "build/pvc_part/views/pvc_part_SS.lib", typical = "build/pvc_part/views/pvc_part_TT.lib", fast = "build/pvc_part/views/pvc_part_FF.lib" }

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

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the synchronizer stages are links of a scan chain, so the first stage also feeds the chain, which the synchroniser scheme does not describe"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the clock gates that synthesis inferred from enables take test_mode on their test pins"
