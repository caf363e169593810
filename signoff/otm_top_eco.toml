include = ["signoff/otm_top.limits.toml", "signoff/otm_top.bumps.toml"]
design = "designs/otm_top.json"

[files]
synth = "build/otm_top/synth.v"
def = "build/otm_top_eco/final.def"
gds = "build/otm_top_eco/final.gds"

# The ECO starts from the frozen routed top, with the slices and register files
# where they stand. The top has no clock gate, and a Vt swap of a register
# leaves its tree unchanged, so the tree is held too. The instances of AOI and
# OAI functions that the kit offers at one drive only are rebuilt from AND or
# OR gates into a NOR or NAND under new names, so their old names count as
# removed, and the cells that took a wider next drive and had to move are
# listed with them. The list is written by scripts/frozen_except.py from the
# ECO's cell report. Logic is not held, because the rebuilt gates are neither
# sizes nor buffers and the check counts every register behind them. The
# equivalence check with the synthesized netlist judges the function instead.
[frozen]
start = "build/otm_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_067342_", "_071528_", "_073586_", "_077097_", "remap7856", "remap8014", "remap8016", "remap8021",
  "remap8039", "remap8041", "remap8043", "remap8056", "remap8066", "remap8071", "remap8110", "remap8133",
  "remap8137", "remap8143", "remap8145", "remap8155", "remap8156", "remap8157", "remap8173", "remap8190",
  "remap8194", "remap8196", "remap8231", "remap8266", "remap8286", "remap8289", "remap8290", "remap8312",
  "remap8313", "remap8376", "remap8403", "remap8447", "remap8481", "remap8494", "remap8502", "remap8522",
  "remap8523", "remap8543", "remap8585", "remap8676", "remap8684", "remap8731", "remap8754", "remap8804",
  "remap8833", "remap7847", "remap7982", "remap7984", "remap7993", "remap8067", "remap8085", "remap8118",
  "remap8204", "remap8207", "remap8208", "remap8229", "remap8232", "remap8249", "remap8252", "remap8342",
  "remap8406", "remap8500", "remap8569", "remap8586", "remap8595", "remap8600", "remap8686",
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
