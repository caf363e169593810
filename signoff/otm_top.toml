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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The guaranteed finish time's bits 3:0 and 23:20 reach no output at the top (the slot uses bits 19:4),
# so synthesis removes their registers. The equivalence checker proves the synthesized top equal to the RTL.
[[retimed]]
registers = ["u_finish.finish10*", "u_result.finish_q*"]
reason = "registers of finish-time bits that no output uses, removed by synthesis; the netlist is proved equal to the RTL"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regfile.core_done"]
reason = "the register port's four-phase handshake: the request level into clk and the done level back into mgmt_clk, each through two flops"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_rst.rst_out_n", "u_mgmt_rst.stage_n", "u_mgmt_rst_clk.rst_out_n", "u_mgmt_rst_clk.stage_n", "u_handshake_rst.rst_out_n", "u_handshake_rst.stage_n"]
modes = ["func"]
reason = "asserted asynchronously and released through two-stage synchronizers on mgmt_clk and, for the core side, on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.rst_out_n", "u_core_rst.stage_n", "u_handshake_rst.rst_out_n", "u_handshake_rst.stage_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr", "u_reg_port.request_wdata", "u_reg_port.request_write"]
reason = "held on mgmt_clk from the request's rise until done is seen, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held on clk from the access until the request falls, and loaded into reg_rdata on the synchronized done"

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

[[fault]]
patch = "tests/faults/mgmt_reset_plain_sync.patch"
fails = "bench"

# M10's planted fault is the core reset clearing the clk side of the register
# handshake again. A port whose acknowledge falls with done, the fault planted
# for M10 before, changes no port since that side left the core reset, because
# done then falls only after reg_req has.
[[fault]]
patch = "tests/faults/handshake_core_reset.patch"
fails = "bench"
