TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# TOOL COMMANDS
export OPENROAD_EXE := /usr/local/bin/laypnr
SIM_FOURSTATE := poppy sim
SIM_FOURSTATE_ARGS = -f fourstate.f --top otm_tb --seed $(TB_SEED)
# Netlists run without their cells' specify blocks: the scan shift checks connections, not delays.
SIM_FOURSTATE_NETLIST_ARGS := -nospecify --threads 2
SIM_TWOSTATE := poppy verilate
SYNTH := gatesyn
EQUIV := eqcheck
EQUIV_REF := gatesyn ref

# SYNTHESIS
CLASSES ?= 4
SYNTH_THREADS ?= 2
SYNTH_RTL = $(sort $(wildcard $(TOOLS_ROOT)/rtl/*.sv))
SLICE_NETLIST := $(TOOLS_ROOT)/build/otm_slice/synth.v
TOP_NETLIST := $(TOOLS_ROOT)/build/otm_top/synth.v

# Liberty view of the hardened slice for the top, left empty until the flow writes one.
TOP_SLICE_LIB ?=

SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(SYNTH_RTL)"

.PHONY: synth-slice synth-top eqcheck-slice eqcheck-top tools-always

synth-slice: $(SLICE_NETLIST)

synth-top: $(TOP_NETLIST)

# With a run record, a constraint that synthesis cannot apply fails the run instead of only warning.
$(SLICE_NETLIST): $(SYNTH_RTL) $(TOOLS_ROOT)/constraints/otm_slice.sdc $(TOOLS_ROOT)/tools/synth.tcl
	@mkdir -p $(@D)
	rm -f $@
	cd $(TOOLS_ROOT) && $(SYNTH_ENV) SYNTH_TOP=otm_slice SYNTH_OUT=$(@D) \
	  SYNTH_SDC=constraints/otm_slice.sdc SYNTH_MACROS=fakeram_256x128 SYNTH_BLACKBOX= \
	  $(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/reports/vt.rpt

# CLASSES is kept in a file of its own, so that a new value rebuilds the top.
$(TOOLS_ROOT)/build/otm_top/classes: tools-always
	@mkdir -p $(@D)
	@echo "$(CLASSES)" | cmp -s - $@ || echo "$(CLASSES)" > $@

$(TOP_NETLIST): $(SYNTH_RTL) $(TOOLS_ROOT)/constraints/otm_top.sdc $(TOOLS_ROOT)/tools/synth.tcl \
                $(TOOLS_ROOT)/build/otm_top/classes $(TOP_SLICE_LIB)
	@mkdir -p $(@D)
	rm -f $@
	cd $(TOOLS_ROOT) && $(SYNTH_ENV) SYNTH_TOP=otm_top SYNTH_OUT=$(@D) CLASSES=$(CLASSES) \
	  SYNTH_SDC=constraints/otm_top.sdc SYNTH_MACROS=fakeregfile_128x64 SYNTH_BLACKBOX=otm_slice \
	  SYNTH_BLACKBOX_LIB=$(TOP_SLICE_LIB) \
	  $(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/reports/vt.rpt

# 16-CLASS TOP
# The derivative is the top's source under its own name (OTM_TOP16), synthesized
# on the updated kit's cells: banned cells are never used, and wires are
# estimated with the raised M1-M4 capacitance.
TOP16_NETLIST := $(TOOLS_ROOT)/build/otm_top16/synth.v
TOP16_KIT := $(TOOLS_ROOT)/build/kit-cells

.PHONY: synth-top16

synth-top16: $(TOP16_NETLIST)

$(TOP16_NETLIST): $(SYNTH_RTL) $(TOOLS_ROOT)/constraints/otm_top.sdc $(TOOLS_ROOT)/tools/synth.tcl $(TOP16_KIT)/summary.txt
	@mkdir -p $(@D)
	rm -f $@
	cd $(TOOLS_ROOT) && $(SYNTH_ENV) SYNTH_TOP=otm_top16 SYNTH_OUT=$(@D) SYNTH_DEFINES=OTM_TOP16 \
	  SYNTH_CELL_DIR=$(TOP16_KIT)/lib/NLDM SYNTH_RC=$(TOP16_KIT)/setRC.tcl SYNTH_BANNED=$(TOP16_KIT)/banned_cells.txt \
	  SYNTH_SDC=constraints/otm_top.sdc SYNTH_MACROS=fakeregfile_128x64 SYNTH_BLACKBOX=otm_slice SYNTH_BLACKBOX_LIB= \
	  $(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/reports/vt.rpt

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its working folder, so each job runs
# in the real folder with its inputs one level down. scan_out is 0 in the RTL and carries the chains
# in a scan netlist, so it is taken off both designs and scan_en is held at 0.
EQUIV_THREADS ?= 2
EQUIV_WALL ?= 1800
EQUIV_NETLIST ?= $(SLICE_NETLIST)
# The clock gate wrapper instantiates a library cell, which the reference needs to know.
EQUIV_CLOCK_GATE_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_TOP_NETLIST ?= $(TOP_NETLIST)
EQUIV_CELL_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIV_CELL_DIR)/asap7sc7p5t_$(group)))
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_JOB = sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBERTY) $(EQUIV_MACRO_LIB),'$(lib)')))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|"

eqcheck-slice: EQUIV_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
eqcheck-slice: $(EQUIV_NETLIST)
	rm -rf $(TOOLS_ROOT)/build/eqcheck/otm_slice
	mkdir -p $(TOOLS_ROOT)/build/eqcheck/otm_slice/in $(TOOLS_ROOT)/build/eqcheck/otm_slice/out
	cd $(TOOLS_ROOT) && $(EQUIV_REF) --top otm_slice --lib $(EQUIV_MACRO_LIB) --lib $(EQUIV_CLOCK_GATE_LIB) \
	  --remove-port scan_out --findings build/eqcheck/otm_slice/in/ref.findings \
	  -o build/eqcheck/otm_slice/in/ref.v $(SYNTH_RTL)
	tclsh $(TOOLS_ROOT)/tools/drop_ports.tcl $(EQUIV_NETLIST) otm_slice $(TOOLS_ROOT)/build/eqcheck/otm_slice/in/net.v scan_out
	cp -r $(TOOLS_ROOT)/build/otm_slice/stages $(TOOLS_ROOT)/build/eqcheck/otm_slice/in/stages
	$(EQUIV_JOB) $(TOOLS_ROOT)/tools/eqcheck/otm_slice.yaml > $(TOOLS_ROOT)/build/eqcheck/otm_slice/job.yaml
	cd $$(realpath $(TOOLS_ROOT)/build/eqcheck/otm_slice) && start=$$(date +%s) && \
	  { $(EQUIV) --config job.yaml; status=$$?; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

eqcheck-top: EQUIV_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
eqcheck-top: $(EQUIV_TOP_NETLIST)
	rm -rf $(TOOLS_ROOT)/build/eqcheck/otm_top
	mkdir -p $(TOOLS_ROOT)/build/eqcheck/otm_top/in $(TOOLS_ROOT)/build/eqcheck/otm_top/out
	cd $(TOOLS_ROOT) && $(EQUIV_REF) --top otm_top -G CLASSES=$(CLASSES) --lib $(EQUIV_MACRO_LIB) --lib $(EQUIV_CLOCK_GATE_LIB) \
	  --blackbox otm_slice --remove-port scan_out --findings build/eqcheck/otm_top/in/ref.findings \
	  -o build/eqcheck/otm_top/in/ref.v $(SYNTH_RTL)
	tclsh $(TOOLS_ROOT)/tools/drop_ports.tcl $(EQUIV_TOP_NETLIST) otm_top $(TOOLS_ROOT)/build/eqcheck/otm_top/in/net.v scan_out
	cp -r $(TOOLS_ROOT)/build/otm_top/stages $(TOOLS_ROOT)/build/eqcheck/otm_top/in/stages
	$(EQUIV_JOB) $(TOOLS_ROOT)/tools/eqcheck/otm_top.yaml > $(TOOLS_ROOT)/build/eqcheck/otm_top/job.yaml
	cd $$(realpath $(TOOLS_ROOT)/build/eqcheck/otm_top) && start=$$(date +%s) && \
	  { $(EQUIV) --config job.yaml; status=$$?; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# The 16-class top is proved as the top is, by its own name and define, with the updated kit's cells.
EQUIV_TOP16_NETLIST ?= $(TOP16_NETLIST)

.PHONY: eqcheck-top16

eqcheck-top16: EQUIV_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
eqcheck-top16: EQUIV_CELL_DIR = $(TOP16_KIT)/lib/NLDM
eqcheck-top16: $(EQUIV_TOP16_NETLIST)
	rm -rf $(TOOLS_ROOT)/build/eqcheck/otm_top16
	mkdir -p $(TOOLS_ROOT)/build/eqcheck/otm_top16/in $(TOOLS_ROOT)/build/eqcheck/otm_top16/out
	cd $(TOOLS_ROOT) && $(EQUIV_REF) --top otm_top16 -D OTM_TOP16 --lib $(EQUIV_MACRO_LIB) --lib $(EQUIV_CLOCK_GATE_LIB) \
	  --blackbox otm_slice --remove-port scan_out --findings build/eqcheck/otm_top16/in/ref.findings \
	  -o build/eqcheck/otm_top16/in/ref.v $(SYNTH_RTL)
	tclsh $(TOOLS_ROOT)/tools/drop_ports.tcl $(EQUIV_TOP16_NETLIST) otm_top16 $(TOOLS_ROOT)/build/eqcheck/otm_top16/in/net.v scan_out
	cp -r $(TOOLS_ROOT)/build/otm_top16/stages $(TOOLS_ROOT)/build/eqcheck/otm_top16/in/stages
	$(EQUIV_JOB) $(TOOLS_ROOT)/tools/eqcheck/otm_top16.yaml > $(TOOLS_ROOT)/build/eqcheck/otm_top16/job.yaml
	cd $$(realpath $(TOOLS_ROOT)/build/eqcheck/otm_top16) && start=$$(date +%s) && \
	  { $(EQUIV) --config job.yaml; status=$$?; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }

# Tool-neutral names for the equivalence targets.
.PHONY: equiv-slice equiv-top equiv-top16
equiv-slice: eqcheck-slice
equiv-top: eqcheck-top
equiv-top16: eqcheck-top16
