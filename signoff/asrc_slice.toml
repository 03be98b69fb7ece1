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

[[allow]]
what = "constant_output"
names = ["out_kind[0]"]
reason = "the slice sends only sample beats (kind 0) and status responses (kind 2), so bit 0 of out_kind is always 0"

[power]
mode = "func"
workload = "test=workload"
# The sustained part of the workload, from the second instant to the last, as the bench prints it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The long run drives every status counter past its upper bits. It counts for coverage
# and mutants; at 366,000 cycles it would multiply the netlist simulations' time.
[[extra_bench]]
top = "asrc_slice_tb"
files = ["tb/asrc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=long"]


# Runs with scan_mode at 1, where the SRAM wrappers read their collars. The locked bench
# holds scan_mode at 0, so the collars' mutants need this one.
[[extra_bench]]
top = "asrc_slice_collar_tb"
files = ["tb/asrc_slice_collar_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=collar"]

# The full-scale sum, whose 40-bit accumulator value wraps, and samples taken just before
# a strobe while a bank queue is full. The design's bench takes at most 12 runs, so these
# two run as extra benches (RTL only), and the case handling is the bench's twelfth run.
[[extra_bench]]
top = "asrc_slice_tb"
files = ["tb/asrc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=fullscale"]

[[extra_bench]]
top = "asrc_slice_tb"
files = ["tb/asrc_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=snapshot"]
