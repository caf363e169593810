include = "signoff/otm_slice.limits.toml"
design = "designs/otm_slice.json"

[files]
synth = "build/otm_slice/synth.v"
def = "build/otm_slice/final.def"
gds = "build/otm_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/otm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otm_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
