# Lane slice: the implementation's side of sign-off
include = ["signoff/opc_slice.limits.toml", "signoff/opc_slice.crossings.toml"]
design = "designs/opc_slice.json"
patience = 3

[files]
synth = "build/opc_slice/1_synth.v"
def = "build/opc_slice/6_final.def"
gds = "build/opc_slice/final.gds"

# Power at the workload's heavier sustained phase, FP64 operands every second
# cycle, measured on the routed slice in its place in the top's bench.
[power]
workload = "test=workload"
from_ns = "fp64_start_ns"
to_ns = "fp64_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/opc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opc_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/opc_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/opc_slice_bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/opc_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/opc_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# The slice's own port budgets, from the top's floorplan: every input is
# registered at the pins and every output comes from a register, so the
# budgets only split the wire between a top register and a slice register
# (see the constraints' derivation).
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["opd_*", "sfu_*"]
output_ns = [0.0, 0.450]
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The slice's standard cells: its function's 4,400 um2 at release 1.3
# (against release 1.1's 4,551, whose surplus hold buffers the run record of
# release 1.2 accounts for) and the ECO spares' built 61.2 um2, rounded up to
# 70. The own check eco-spares holds the function's part to 4,410 um2, which
# allows for the special-function unit's wider normalization.
[[goal]]
figure = "cell_area_um2"
max = 4470
