# Sign-off configuration of the asrc_slice block, 1.1 GHz speed grade at 909 ps, made by
# timing ECO rounds that continue from the 940 ps revision's last round on the frozen base
include = "signoff/asrc_slice.limits.toml"
name = "asrc_slice-grade"
design = "build/grade/design.json"
patience = 3

# The grade's last kept round; round0 is the base's final layout as the grade finds it
[vars]
round = "round3"

[files]
synth = "build/flow/synth/asrc_slice.v"
def = "build/grade/$round/asrc_slice.def"
gds = "build/grade/$round/asrc_slice.gds"

# The grade's own clock: 1.1 GHz, with the specification's 3% setup uncertainty. The
# limits' entry for clk comes first and binds, with its 29.4 ps of uncertainty and its
# 0.98 ns as an upper bound only, so the period of 0.909 ns is held by the design
# description's target (item target/clk) and by the goal below.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["build/grade/asrc_slice.sdc"]
vars = { ASRC_REVISION = "grade" }

[[mode]]
name = "shift"
sdc = ["build/grade/asrc_slice.sdc"]
vars = { ASRC_REVISION = "grade" }

# The grade's rounds may swap, resize and add cells, and leave the function, the pins,
# the outline, the clock tree and the power grid of the routed base as they are, as
# the 940 ps revision's rounds do. The start is the base's final DEF read into a
# database. The exceptions are one list for every item, so no clock-network cell may
# stand in it: the generator refuses one.
[frozen]
start = "build/eco/start.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the grade's rounds resize and buffer cells on the paths that miss 909 ps, and legalization may shift a resized cell or its neighbour"
# Start cells that the ECO rounds moved or removed, written by scripts/eco_frozen.py
except = [
]
# End of the moved and removed cells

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
