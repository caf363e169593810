include = ["signoff/otm_top.limits.toml", "signoff/otm_top.bumps.toml"]
design = "designs/otm_top.json"

[files]
synth = "build/otm_top/synth.v"
def = "build/otm_top/final.def"
gds = "build/otm_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "otm_slice"
lef = "build/otm_slice/views/otm_slice.lef"
gds = "build/otm_slice/final.gds"
lib = { slow = "build/otm_slice/views/otm_slice_slow.lib", typical = "build/otm_slice/views/otm_slice_typical.lib", fast = "build/otm_slice/views/otm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/otm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otm_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain passes from the band into a slice and between slices, so that the shift has no hold race across the level boundary"

[[allow]]
what = "constant_output"
names = ["deq_data[52]", "deq_data[53]", "deq_data[54]", "deq_data[55]", "deq_data[56]", "deq_data[57]", "deq_data[58]", "deq_data[59]", "deq_data[60]", "deq_data[61]", "deq_data[62]", "deq_data[63]"]
reason = "bits 63:52 of the dequeue word are zero (interface specification, section Dequeue word)"

[[allow]]
what = "unread_input"
names = ["desc_data[147]", "desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]"]
reason = "bits 159:147 of the descriptor are ignored (interface specification, section Descriptor)"

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/late_append_target.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/store_link_forward.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/visit_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reg_port_armed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drop_fifo_credit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/walk_jump_target.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/walk_head_target.patch"
fails = "bench"
