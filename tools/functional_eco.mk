# Tool rules of the functional ECO stage

# Elaborate an RTL version into single-bit gates, by a synthesis that stops
# before any optimization, and write them as JSON for scripts/eco_patch.py.
FUNCTIONAL_ECO_ELABORATE = { gatesyn tools/elaborate.tcl $(@:.json=.gates.v) $(filter-out tools/elaborate.tcl,$^) \
    && gatesyn json --generic --lib $(firstword $(FUNCTIONAL_ECO_LIBERTY)) \
       $(addprefix --macro-lib ,$(filter-out $(firstword $(FUNCTIONAL_ECO_LIBERTY)),$(FUNCTIONAL_ECO_LIBERTY))) \
       --top $(DESIGN) -o $@ $(@:.json=.gates.v); } > $(@:.json=.log) 2>&1 || { tail -20 $(@:.json=.log); exit 1; }

$(FUNCTIONAL_ECO_DIR)/rtl_base.json: $(FUNCTIONAL_ECO_BASE_RTL) tools/elaborate.tcl | functional-eco-patches
	@mkdir -p $(@D)
	$(FUNCTIONAL_ECO_ELABORATE)

$(FUNCTIONAL_ECO_DIR)/rtl_patched.json: $(FUNCTIONAL_ECO_RTL_FILES) tools/elaborate.tcl
	@mkdir -p $(@D)
	$(FUNCTIONAL_ECO_ELABORATE)

# Map the rectification cones of a metal-only ECO onto the spare types: every
# other cell of the library is barred.
$(FUNCTIONAL_ECO_DIR)/metal/mapped.v: $(FUNCTIONAL_ECO_DIR)/metal/cone.v
	gatesyn --top eco_cone --lib $(firstword $(FUNCTIONAL_ECO_LIBERTY)) \
	    $(addprefix --dont-use ,$(shell cat $(FUNCTIONAL_ECO_DIR)/metal/dont_use.txt)) -o $@ $< \
	    > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
	@grep -h "FLOW-040" $(@:.v=.log) || true

FUNCTIONAL_ECO_SCRIPTS := flow/settings.tcl flow/functional_eco_settings.tcl flow/open.tcl flow/functional_eco.tcl \
                          flow/metal_eco.tcl flow/timing.tcl flow/reports.tcl flow/route_reports.tcl

$(FUNCTIONAL_ECO_STAGE_DIR)/inputs.sha: $(FUNCTIONAL_ECO_DIR)/patch.txt $(FUNCTIONAL_ECO_BASE)/$(DESIGN).odb $(SDC_FILE) \
                                        $(FUNCTIONAL_ECO_SCRIPTS) tools/tools.mk tools/functional_eco.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

# patch, place and route the ECO on the base's routed database
$(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).odb $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).def &: $(FUNCTIONAL_ECO_STAGE_DIR)/inputs.sha
	FUNCTIONAL_ECO_STAGE_DIR=$(FUNCTIONAL_ECO_STAGE_DIR) FUNCTIONAL_ECO_START=$(FUNCTIONAL_ECO_BASE)/$(DESIGN).odb \
	    FUNCTIONAL_ECO_MODE=$(FUNCTIONAL_ECO_MODE) \
	    FUNCTIONAL_ECO_PATCH_FILE=$(FUNCTIONAL_ECO_DIR)/patch.txt \
	    $(LAYOUT) -log $(FUNCTIONAL_ECO_STAGE_DIR)/eco.log flow/functional_eco.tcl
	STAGE_DIR=$(FUNCTIONAL_ECO_STAGE_DIR) $(LAYOUT) -log $(FUNCTIONAL_ECO_STAGE_DIR)/timing.log flow/timing.tcl

# Register count and constant bits that synthesis reports, for the merge map
MERGE_MAP_SYNTH_FACTS = $(shell sed -n \
    -e 's/.*\[FLOW-040\] [0-9]* cells, \([0-9]*\) of them registers.*/--registers \1/p' \
    -e 's/.*\[FLOW-050\] [0-9]* register bits are constants now, such as \([^;]*\);.*/--constant "\1"/p' \
    $(dir $(MERGE_MAP_NETLIST))synth.log)
