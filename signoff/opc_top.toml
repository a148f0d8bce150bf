# Top level: the implementation's side of sign-off
include = "signoff/opc_top.limits.toml"
design = "designs/opc_top.json"
patience = 3

[files]
synth = "build/opc_top/1_synth.v"
def = "build/opc_top/6_final.def"
gds = "build/opc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/opc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/opc_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/opc_top_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/opc_top_tap.sdc"]

[[macro]]
name = "opc_slice"
lef = "build/opc_slice/opc_slice.lef"
gds = "build/opc_slice/final.gds"
lib = { slow = "build/opc_slice/opc_slice_ss.lib", typical = "build/opc_slice/opc_slice_tt.lib", fast = "build/opc_slice/opc_slice_ff.lib" }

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
