# Power estimate of the placed base, before the layout goes further
# The placed DEF has no wires, so its extraction holds pin loads alone and the clock is
# ideal: the figure is a lower bound for comparison with another placed database, not a
# sign-off figure. PLACE_DEF names the DEF (the base's placement by default).
include = "signoff/asrc_slice.limits.toml"
design = "design.json"
patience = 3

[vars]
place_def = "build/flow/place/asrc_slice.def"

[files]
synth = "build/flow/synth/asrc_slice.v"
def = "$place_def"

[[mode]]
name = "func"
sdc = ["constraints/asrc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_slice.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
