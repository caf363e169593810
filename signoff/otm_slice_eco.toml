include = "signoff/otm_slice.limits.toml"
design = "designs/otm_slice.json"

[files]
synth = "build/otm_slice/synth.v"
def = "build/otm_slice_eco/final.def"
gds = "build/otm_slice_eco/final.gds"

# The ECO starts from the frozen routed slice. Its banned SLVT flops and clock
# gates take their LVT twins in place, the weakest AOI and OAI drives take the
# next drive or are rebuilt from AND or OR gates into a NOR or NAND under new
# names, and the cells that had to move beside them, or that the route repair
# moved, are listed below with the removed ones. The list is written by
# scripts/frozen_except.py from the ECO's cell report. Logic is not held,
# because the rebuilt gates are neither sizes nor buffers, and the equivalence
# check with the synthesized netlist judges the function instead. The banned
# SLVT clock gates are cells of the clock tree, so the tree is not held.
[frozen]
start = "build/otm_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_28162_", "_28689_", "_30800_", "_34906_", "_34928_", "_36388_", "_39434_", "_41082_",
  "s7_margin_changed[10]$_DFF_P_", "remap2477", "remap2499", "remap2529", "remap2530", "remap2531", "remap2532", "remap2533",
  "remap2539", "remap2549", "remap2550", "remap2552", "remap2554", "remap2555", "remap2558", "remap2563",
  "remap2567", "remap2573", "remap2612", "remap2618", "remap2626", "remap2629", "remap2636", "remap2682",
  "remap2695", "remap2814", "remap2823", "remap2842", "remap2850", "remap2857", "remap2899", "remap2929",
  "remap2959", "remap2960", "remap2984", "remap2986", "remap3163", "remap5596", "remap2519", "remap2520",
  "remap2577", "remap2591", "remap2607", "remap2619", "remap2703", "remap2749", "remap2787", "remap2796",
  "remap2810", "remap2876", "remap2881", "remap2900", "remap2909", "remap2983", "remap3109", "remap3166",
]
reason = "kit update: banned cells are swapped, widened or rebuilt, and timing is repaired on the updated kit"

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
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The slice is tested where it stands, so the top's register files run in its bench too.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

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

# Slice boundary budgets, derived from the top's dispatch and result registers in the band (constraints/otm_slice.sdc).
[[timing.port]]
name = ["enq_valid", "enq_op*", "enq_index*", "enq_set*", "enq_tag*", "enq_way", "enq_wdata*", "enq_length*", "enq_class*", "enq_guaranteed", "enq_time*", "enq_walk*", "enq_recip*", "enq_pclass*", "enq_rclass*", "enq_nclass*", "enq_random*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["enq_ready"]
modes = ["func"]
output_ns = [0.0, 0.6875]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/slice_forward_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/early_drop_equal.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/horizon_boundary.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ager_forward_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ager_pinned_removed.patch"
fails = "bench"
