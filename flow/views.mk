$(if $(TOP16_VIEWS),,$(error flow/views.mk needs flow/top16.mk to be included first))

# HAND-OFF VIEWS
# Each level at freeze and after the ECO, and the 16-class top: GDS, LEF
# abstract, Liberty timing model and SPEF at SS, TT and FF, the routed netlist,
# and the SDC of each mode. The 16-class top has the 4-class top's SDC.
# Each set is gathered under build/views/LEVEL/STAGE from the flow's own
# folders, with the sign-off corners' names. A missing file stops the rule.
HANDOFF := $(OTM_ROOT)/build/views

.PHONY: views

define handoff_set
	rm -rf $(HANDOFF)/$(1)/$(3)
	mkdir -p $(HANDOFF)/$(1)/$(3)
	for ext in gds lef v; do cp $(2)/$(1).$$ext $(HANDOFF)/$(1)/$(3)/ || exit 1; done
	for pair in SS:slow TT:typical FF:fast; do \
	  cp $(2)/$(1)_$${pair#*:}.lib $(HANDOFF)/$(1)/$(3)/$(1)_$${pair%:*}.lib || exit 1; \
	  cp $(2)/$(1)_$${pair#*:}.spef $(HANDOFF)/$(1)/$(3)/$(1)_$${pair%:*}.spef || exit 1; \
	done
	cp $(OTM_ROOT)/constraints/$(or $(4),$(1)).sdc $(HANDOFF)/$(1)/$(3)/$(1)_func.sdc
	cp $(OTM_ROOT)/constraints/$(or $(4),$(1))_shift.sdc $(HANDOFF)/$(1)/$(3)/$(1)_shift.sdc
endef

views: $(SLICE_VIEWS)/otm_slice.lef $(TOP_VIEWS)/otm_top.lef $(SLICE_ECO_VIEWS)/otm_slice.lef $(TOP_ECO_VIEWS)/otm_top.lef \
    $(TOP16_VIEWS)/otm_top16.lef
	$(call handoff_set,otm_slice,$(SLICE_VIEWS),frozen)
	$(call handoff_set,otm_top,$(TOP_VIEWS),frozen)
	$(call handoff_set,otm_slice,$(SLICE_ECO_VIEWS),eco)
	$(call handoff_set,otm_top,$(TOP_ECO_VIEWS),eco)
	$(call handoff_set,otm_top16,$(TOP16_VIEWS),final,otm_top)
	cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{print $$5, $$9}'
