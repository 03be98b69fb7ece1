# Sign-off configuration of the asrc_slice block, base revision at 980 ps
include = "signoff/asrc_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/asrc_slice.v"
def = "build/flow/final/asrc_slice.def"
gds = "build/flow/final/asrc_slice.gds"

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

# The reset pin is asynchronous; it only feeds the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is synchronized by u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode routes rst_n around the synchronizer so the tester controls the reset directly"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
