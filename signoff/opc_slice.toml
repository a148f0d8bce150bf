# Lane slice: the implementation's side of sign-off
include = "signoff/opc_slice.limits.toml"
design = "designs/opc_slice.json"
patience = 3

[files]
synth = "build/opc_slice/synth.v"
def = "build/opc_slice/final.def"
gds = "build/opc_slice/final.gds"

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
