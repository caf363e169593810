$(if $(FLOW_HOME),,$(error scripts/kit.mk needs flow/flow.mk to be included first))

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit
KIT_UPDATE = python3 scripts/kit_update.py --jobs 4
# Four copies of the slice stand in the top, so its wires count four times in the layer mix.
KIT_LAYOUTS := $(BUILD)/otm_slice/final.def:4 $(BUILD)/otm_top/final.def:1

.PHONY: kit kit-cells kit-selftest eco-first-look eco-after-look

# UPDATED KIT
# The averaged wire RC is weighted by the frozen layouts' layer mix, so the
# kit is written only once both levels are routed.
kit: $(KIT_DIR)/summary.txt

$(KIT_DIR)/summary.txt: scripts/kit_update.py $(foreach layout,$(KIT_LAYOUTS),$(firstword $(subst :, ,$(layout))))
	mkdir -p $(KIT_DIR)
	$(KIT_UPDATE) --platform $(KIT_PLATFORM) --out $(KIT_DIR) $(addprefix --mix ,$(KIT_LAYOUTS))

# CELLS OF THE UPDATED KIT
# The banned cells, the marked Liberty and the extraction rules do not depend
# on the layer mix, so a level built on the updated kit from synthesis on
# (otm_top16) reads them from here without waiting for the frozen layouts.
KIT_CELLS_DIR := $(abspath $(BUILD)/kit-cells)

kit-cells: $(KIT_CELLS_DIR)/summary.txt

$(KIT_CELLS_DIR)/summary.txt: scripts/kit_update.py
	mkdir -p $(KIT_CELLS_DIR)
	$(KIT_UPDATE) --platform $(KIT_PLATFORM) --out $(KIT_CELLS_DIR)

# SELF-TEST
# Each case is a copy of the platform with one fault, and the script must stop
# on it with the message that names the fault.
KIT_SELFTEST := $(BUILD)/kit-selftest

define kit_must_fail
if ! $(KIT_UPDATE) --platform $(KIT_SELFTEST)/$(1) --out $(KIT_SELFTEST)/$(1)/out > $(KIT_SELFTEST)/$(1).log 2>&1 && \
  grep "^KIT ERROR $(2)" $(KIT_SELFTEST)/$(1).log; then \
  echo "SELFTEST PASS $(1)"; else echo "SELFTEST FAIL $(1)"; touch $(KIT_SELFTEST)/failed; fi
endef

kit-selftest:
	rm -rf $(KIT_SELFTEST)
	for case in no_m3 no_slvt_flops no_m2_rc; do \
	  mkdir -p $(KIT_SELFTEST)/$$case/lib/NLDM; \
	  ln -s $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl $(KIT_SELFTEST)/$$case/; \
	  ln -s $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_* $(KIT_SELFTEST)/$$case/lib/NLDM/; \
	done

# rules without M3
	rm $(KIT_SELFTEST)/no_m3/rcx_patterns.rules
	awk '/^Metal / {skip = ($$2 == 3)} !skip' $(KIT_PLATFORM)/rcx_patterns.rules > $(KIT_SELFTEST)/no_m3/rcx_patterns.rules
	$(call kit_must_fail,no_m3,rules: layer M3 has no capacitance table)

# no SLVT flop in any Liberty file
	rm $(KIT_SELFTEST)/no_slvt_flops/lib/NLDM/asap7sc7p5t_SEQ_SLVT_* $(KIT_SELFTEST)/no_slvt_flops/lib/NLDM/asap7sc7p5t_DFFHQN*_SLVT_*
	$(call kit_must_fail,no_slvt_flops,ban rule slvt_flop matches no cell)

# router RC without M2
	rm $(KIT_SELFTEST)/no_m2_rc/setRC.tcl
	grep -v "^set_layer_rc -layer M2 " $(KIT_PLATFORM)/setRC.tcl > $(KIT_SELFTEST)/no_m2_rc/setRC.tcl
	$(call kit_must_fail,no_m2_rc,setRC: no set_layer_rc -capacitance for M2)

	test ! -e $(KIT_SELFTEST)/failed

# FIRST LOOK AT THE ECO
# The frozen routed levels are extracted and timed on the installed kit, on
# the updated one, and on the updated one with the banned cells swapped in
# place, one corner a session. The top reads the slice by its views from the
# frozen run, which were written on the installed kit.
LOOK := $(BUILD)/eco-first-look
LOOK_RUN = PLATFORM_DIR=$(KIT_PLATFORM) openroad -exit -no_init -no_splash -threads 1 scripts/eco_first_look.tcl
LOOK_SLICE_VIEWS := $(BUILD)/otm_slice/views
LOOK_SPEFS := $(foreach level,otm_slice otm_top,$(foreach kit,installed updated,$(LOOK)/$(level)-$(kit).spef))
LOOK_SESSIONS := $(foreach level,otm_slice otm_top,$(foreach kit,installed updated swapped,$(foreach mode,func shift, \
  $(foreach corner,SS FF,$(LOOK)/$(level)-$(kit)-$(mode)-$(corner).txt))))
look_word = $(word $(1),$(subst -, ,$*))

LOOK_LIB_DIR_installed := $(KIT_PLATFORM)/lib/NLDM
LOOK_LIB_DIR_updated := $(KIT_DIR)/lib/NLDM
LOOK_LIB_DIR_swapped := $(KIT_DIR)/lib/NLDM
LOOK_EXTRACTED_installed := installed
LOOK_EXTRACTED_updated := updated
LOOK_EXTRACTED_swapped := updated
LOOK_RULES_installed := $(KIT_PLATFORM)/rcx_patterns.rules
LOOK_RULES_updated := $(KIT_DIR)/rcx_patterns.rules
LOOK_RC_installed := $(KIT_PLATFORM)/setRC.tcl
LOOK_RC_updated := $(KIT_DIR)/setRC.tcl
LOOK_LEFS_otm_slice := $(KIT_PLATFORM)/lef/fakeram_256x128.lef
LOOK_LEFS_otm_top := $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef $(LOOK_SLICE_VIEWS)/otm_slice.lef
LOOK_MACRO_LIBS_otm_slice_SS := $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
LOOK_MACRO_LIBS_otm_slice_FF := $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
LOOK_MACRO_LIBS_otm_top_SS := $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(LOOK_SLICE_VIEWS)/otm_slice_slow.lib
LOOK_MACRO_LIBS_otm_top_FF := $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(LOOK_SLICE_VIEWS)/otm_slice_fast.lib
LOOK_SDC_otm_slice_func := constraints/otm_slice.sdc
LOOK_SDC_otm_slice_shift := constraints/otm_slice_shift.sdc
LOOK_SDC_otm_top_func := constraints/otm_top.sdc
LOOK_SDC_otm_top_shift := constraints/otm_top_shift.sdc

LOOK_LIB_DIR_eco := $(KIT_DIR)/lib/NLDM
LOOK_EXTRACTED_eco := eco
LOOK_RULES_eco := $(KIT_DIR)/rcx_patterns.rules
LOOK_RC_eco := $(KIT_DIR)/setRC.tcl
# The ECO levels stand in their own folders, and the top's ECO reads the ECO slice's views.
LOOK_DEF_SUFFIX_eco := _eco
LOOK_MACRO_LIBS_otm_top_SS_eco := $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/otm_slice_eco/views/otm_slice_slow.lib
LOOK_MACRO_LIBS_otm_top_FF_eco := $(KIT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/otm_slice_eco/views/otm_slice_fast.lib
look_def = $(BUILD)/$(call look_word,1)$(LOOK_DEF_SUFFIX_$(call look_word,2))/final.def
look_macro_libs = $(or $(LOOK_MACRO_LIBS_$(call look_word,1)_$(call look_word,4)_$(call look_word,2)),$(LOOK_MACRO_LIBS_$(call look_word,1)_$(call look_word,4)))

# look_extract FOLDER and look_time FOLDER, SPEF FOLDER: one session for the stem $*.
define look_extract
	mkdir -p $(1)
	LOOK_STEP=extract LOOK_LEVEL=$(call look_word,1) LOOK_KIT=$(call look_word,2) LOOK_OUT=$(1)/$* \
	  LOOK_DEF=$(look_def) LOOK_LEFS="$(LOOK_LEFS_$(call look_word,1))" \
	  LOOK_RULES=$(LOOK_RULES_$(call look_word,2)) LOOK_RC=$(LOOK_RC_$(call look_word,2)) \
	  LOOK_BANNED=$(KIT_DIR)/banned_cells.tsv \
	  $(LOOK_RUN) > $(1)/$*.extract.log 2>&1 || { tail -5 $(1)/$*.extract.log; exit 1; }
endef

define look_time
	LOOK_STEP=time LOOK_LEVEL=$(call look_word,1) LOOK_KIT=$(call look_word,2) LOOK_MODE=$(call look_word,3) \
	  LOOK_CORNER=$(call look_word,4) LOOK_OUT=$(1)/$* LOOK_DEF=$(look_def) \
	  LOOK_LEFS="$(LOOK_LEFS_$(call look_word,1))" LOOK_LIB_DIR=$(LOOK_LIB_DIR_$(call look_word,2)) \
	  LOOK_MACRO_LIBS="$(look_macro_libs)" \
	  LOOK_SDC=$(LOOK_SDC_$(call look_word,1)_$(call look_word,3)) \
	  LOOK_SPEF=$(1)/$(call look_word,1)-$(LOOK_EXTRACTED_$(call look_word,2)).spef \
	  LOOK_BANNED=$(KIT_DIR)/banned_cells.tsv LOOK_SWAP=$(if $(filter swapped,$(call look_word,2)),1,0) \
	  $(LOOK_RUN) > $(1)/$*.log 2>&1 || { tail -5 $(1)/$*.log; exit 1; }
endef

$(LOOK)/%.spef: $(KIT_DIR)/summary.txt scripts/eco_first_look.tcl $(BUILD)/otm_slice/final.def $(BUILD)/otm_top/final.def
	$(call look_extract,$(LOOK))

$(LOOK)/%.txt: $(LOOK_SPEFS)
	$(call look_time,$(LOOK))

eco-first-look: $(KIT_DIR)/summary.txt
	$(MAKE) --no-print-directory -j4 $(LOOK_SESSIONS)
	{ cat $(LOOK)/otm_slice-updated.banned $(LOOK)/otm_top-updated.banned; echo; \
	  printf "%-9s %-9s %-5s %-2s %9s %10s %9s %10s\n" level kit mode "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"; \
	  for file in $(LOOK_SESSIONS); do head -n 1 $$file; done; echo; \
	  for file in $(LOOK_SESSIONS); do tail -n +2 $$file; done; } > $(LOOK)/summary.txt
	cat $(LOOK)/summary.txt

# THE SAME LOOK AFTER THE ECO
# The ECO levels, extracted with the updated rules and timed on the updated
# Liberty by the first look's script, so that the interfaces' slack compares
# with the first look's.
ECO_LOOK := $(BUILD)/eco-after-look
ECO_LOOK_SPEFS := $(ECO_LOOK)/otm_slice-eco.spef $(ECO_LOOK)/otm_top-eco.spef
ECO_LOOK_SESSIONS := $(foreach level,otm_slice otm_top,$(foreach mode,func shift, \
  $(foreach corner,SS FF,$(ECO_LOOK)/$(level)-eco-$(mode)-$(corner).txt)))

$(ECO_LOOK)/%.spef: $(KIT_DIR)/summary.txt scripts/eco_first_look.tcl $(BUILD)/otm_slice_eco/final.def $(BUILD)/otm_top_eco/final.def
	$(call look_extract,$(ECO_LOOK))

$(ECO_LOOK)/%.txt: $(ECO_LOOK_SPEFS)
	$(call look_time,$(ECO_LOOK))

eco-after-look: $(KIT_DIR)/summary.txt
	$(MAKE) --no-print-directory -j4 $(ECO_LOOK_SESSIONS)
	{ printf "%-9s %-9s %-5s %-2s %9s %10s %9s %10s\n" level kit mode "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"; \
	  for file in $(ECO_LOOK_SESSIONS); do head -n 1 $$file; done; echo; \
	  for file in $(ECO_LOOK_SESSIONS); do tail -n +2 $$file; done; } > $(ECO_LOOK)/summary.txt
	cat $(ECO_LOOK)/summary.txt
