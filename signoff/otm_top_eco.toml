include = ["signoff/otm_top.limits.toml", "signoff/otm_top.bumps.toml"]
design = "designs/otm_top.json"

[files]
synth = "build/otm_top/synth.v"
def = "build/otm_top_eco/final.def"
gds = "build/otm_top_eco/final.gds"

# The ECO starts from the frozen routed top, with the slices and register files
# where they stand. The top has no clock gate, and a Vt swap of a register
# leaves its tree unchanged, so the tree is held too. The 52 instances of AOI
# and OAI functions that the kit offers at one drive only are rebuilt from AND
# or OR gates into a NOR or NAND under new names, so their old names count as
# removed, and 59 cells that took a wider next drive had to move. Logic is not
# held, because the rebuilt gates are neither sizes nor buffers and the check
# counts every register behind them (1,476). The equivalence check with the
# synthesized netlist judges the function instead.
[frozen]
start = "build/otm_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_058198_", "_059864_", "_060132_", "_082069_", "remap7580", "remap7583", "remap7592", "remap7646",
  "remap7647", "remap7648", "remap7649", "remap7676", "remap7679", "remap7700", "remap7701", "remap7702",
  "remap7767", "remap7773", "remap7798", "remap7802", "remap7815", "remap7821", "remap7847", "remap7848",
  "remap7852", "remap7853", "remap7894", "remap7898", "remap7939", "remap7942", "remap7943", "remap7946",
  "remap7947", "remap7951", "remap8000", "remap8001", "remap8002", "remap8019", "remap8033", "remap8034",
  "remap8035", "remap8038", "remap8040", "remap8046", "remap8081", "remap8129", "remap8227", "remap8242",
  "remap8281", "remap8282", "remap8283", "remap8287", "remap8291", "remap8300", "remap8336", "remap8348",
  "remap8372", "remap8373", "remap8378", "remap8441", "remap8460", "remap8462", "remap8489", "remap8492",
  "remap8511", "remap8589", "remap8590", "remap8597", "remap8598", "remap8607", "remap8608", "remap8609",
  "remap8616", "remap8623", "remap8624", "remap8626", "remap8627", "remap8912", "remap9051", "remap9082",
  "remap9093", "remap9148", "remap9173", "remap9185", "remap9186", "remap9188", "remap9265", "remap9271",
  "remap9296", "remap9344", "remap9351", "remap9357", "remap9364", "remap9567", "remap9626", "remap9631",
  "remap9662", "remap9674", "remap9681", "remap9682", "remap9695", "remap9696", "remap9724", "remap9726",
  "remap9780", "remap9782", "remap9784", "remap9786", "remap9788", "remap9793", "remap9800"
]
reason = "kit update: banned cells are swapped or rebuilt in place and timing is repaired on the updated kit"

# CORNERS
# Liberty with the banned cells marked dont_use and extraction rules with M1-M4
# capacitance raised, both written by make kit. The FF corner's newer RVT
# SIMPLE file is left out, so that every Vt comes from the same release.
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "build/kit/rcx_patterns.rules"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_211120.lib.gz", "build/kit/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2201*.lib*"]

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "build/kit/rcx_patterns.rules"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_211120.lib.gz", "build/kit/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2201*.lib*"]

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "build/kit/rcx_patterns.rules"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_211120.lib.gz", "build/kit/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2201*.lib*"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The slice after its own ECO, with views written again on the updated kit. Its
# run is judged by its own configuration's report.
[[macro]]
name = "otm_slice"
lef = "build/otm_slice_eco/views/otm_slice.lef"
gds = "build/otm_slice_eco/final.gds"
lib = { slow = "build/otm_slice_eco/views/otm_slice_slow.lib", typical = "build/otm_slice_eco/views/otm_slice_typical.lib", fast = "build/otm_slice_eco/views/otm_slice_fast.lib" }
report = "build/signoff/otm_slice_eco/report.json"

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
