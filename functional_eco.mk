# Functional ECO of Assabet-NCC on a routed layout

# A functional ECO patches a copy of the sources and copies the changed
# register cones into the routed database of a base layout. Name the patches
# and, where the base is not this checkout's own final layout, its folder and
# RTL, for example:
#   make functional-eco FUNCTIONAL_ECO_PATCHES="eco/rtl.patch eco/tb.patch"
FUNCTIONAL_ECO_PATCHES ?=
FUNCTIONAL_ECO_BASE ?= $(FINAL_DIR)
FUNCTIONAL_ECO_BASE_RTL ?= $(RTL_FILES)
FUNCTIONAL_ECO_RUNS ?=
FUNCTIONAL_ECO_PREFIX ?= eco_
FUNCTIONAL_ECO_CONFIG ?= signoff/$(DESIGN)_eco.toml
FUNCTIONAL_ECO_EXCEPT ?= signoff/$(DESIGN)_eco.swept.toml
FUNCTIONAL_ECO_VIEWS ?= views/eco
# FUNCTIONAL_ECO_MODE=metal makes the change in the spare cells and the
# metal layers alone: the changed nets are rectified with spare gates, and no
# cell is added, removed, moved or resized.
FUNCTIONAL_ECO_MODE ?= cells
FUNCTIONAL_ECO_REACH ?= 350

# The rules below run from the top level only; the ECO's own build folder
# runs the flow's rules.
ifndef FUNCTIONAL_ECO_BUILD

FUNCTIONAL_ECO_DIR ?= $(BUILD)/functional_eco
MERGE_MAP_DIR := $(BUILD)/merge_map
MERGE_MAP_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
MERGE_MAP_SELFTEST_DIR := $(MERGE_MAP_DIR)/selftest
FUNCTIONAL_ECO_SRC := $(FUNCTIONAL_ECO_DIR)/src
FUNCTIONAL_ECO_SYNTH_DIR := $(FUNCTIONAL_ECO_DIR)/synth
FUNCTIONAL_ECO_STAGE_DIR := $(FUNCTIONAL_ECO_DIR)/eco
FUNCTIONAL_ECO_FINAL_DIR := $(FUNCTIONAL_ECO_DIR)/final
FUNCTIONAL_ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.rst model/*.py model/*.rst))
FUNCTIONAL_ECO_RTL_FILES := $(addprefix $(FUNCTIONAL_ECO_SRC)/,$(RTL_FILES))
FUNCTIONAL_ECO_LIBERTY = $(shell echo 'source flow/settings.tcl; puts $$corner_libs(slow)' | tclsh)

.PHONY: functional-eco functional-eco-bench functional-eco-checks functional-eco-handoff functional-eco-signoff \
        functional-eco-except functional-eco-selftest functional-eco-views functional-eco-check-floorplan \
        functional-eco-patches functional-eco-masks functional-eco-masks-selftest functional-eco-spares-selftest \
        functional-eco-exhausted-selftest functional-eco-bind-selftest functional-eco-base-check

functional-eco-patches:
	@if [ -z "$(FUNCTIONAL_ECO_PATCHES)" ]; then \
	    echo "functional-eco: FAIL, no patch named in FUNCTIONAL_ECO_PATCHES"; exit 1; \
	fi

# copy of the sources with the patches applied
$(FUNCTIONAL_ECO_DIR)/src.sha: $(FUNCTIONAL_ECO_SOURCES) $(FUNCTIONAL_ECO_PATCHES) FORCE | functional-eco-patches
	$(call update_stamp,$(FUNCTIONAL_ECO_PATCHES))

$(FUNCTIONAL_ECO_SRC)/applied: $(FUNCTIONAL_ECO_DIR)/src.sha
	rm -rf $(FUNCTIONAL_ECO_SRC)
	@mkdir -p $(FUNCTIONAL_ECO_SRC)
	cp -r rtl tb model $(FUNCTIONAL_ECO_SRC)/
	for patch in $(abspath $(FUNCTIONAL_ECO_PATCHES)); do \
	    patch -d $(FUNCTIONAL_ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -i $$patch || exit 1; \
	done
	@touch $@

$(FUNCTIONAL_ECO_RTL_FILES): $(FUNCTIONAL_ECO_SRC)/applied ;

# design description of the copy, with the ECO's own bench runs added
$(FUNCTIONAL_ECO_DIR)/runs.sha: FORCE
	$(call update_stamp,$(FUNCTIONAL_ECO_RUNS))

$(FUNCTIONAL_ECO_DIR)/design.json: design.json scripts/patched_design.py $(FUNCTIONAL_ECO_SRC)/applied $(FUNCTIONAL_ECO_DIR)/runs.sha
	python3 scripts/patched_design.py design.json --copy $(FUNCTIONAL_ECO_SRC) \
	    $(addprefix --run ,$(FUNCTIONAL_ECO_RUNS)) --out $@

# synthesis of the copy, by the flow's own rule in a build folder of its own
FUNCTIONAL_ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(FUNCTIONAL_ECO_DIR) FUNCTIONAL_ECO_BUILD=1 \
    RTL_FILES="$(FUNCTIONAL_ECO_RTL_FILES)"

$(FUNCTIONAL_ECO_SYNTH_DIR)/$(DESIGN).v: $(FUNCTIONAL_ECO_SRC)/applied FORCE
	$(FUNCTIONAL_ECO_SUBMAKE) $@

# Find the register inputs whose logic changed between the two elaborated RTL
# versions, then copy their cones from the new synthesis. The script
# simulates each changed input after the patch and writes no patch that
# differs from the new synthesis.
$(FUNCTIONAL_ECO_DIR)/patch.sha: $(FUNCTIONAL_ECO_DIR)/rtl_base.json $(FUNCTIONAL_ECO_DIR)/rtl_patched.json \
                                 $(FUNCTIONAL_ECO_SYNTH_DIR)/$(DESIGN).v $(FUNCTIONAL_ECO_BASE)/$(DESIGN).v \
                                 scripts/eco_patch.py FORCE
	$(call update_stamp,$(FUNCTIONAL_ECO_PREFIX))

FUNCTIONAL_ECO_PATCH_ARGS = --old-rtl $(FUNCTIONAL_ECO_DIR)/rtl_base.json --new-rtl $(FUNCTIONAL_ECO_DIR)/rtl_patched.json \
    --new-synth $(FUNCTIONAL_ECO_SYNTH_DIR)/$(DESIGN).v --layout $(FUNCTIONAL_ECO_BASE)/$(DESIGN).v \
    $(addprefix --lib ,$(FUNCTIONAL_ECO_LIBERTY)) --prefix $(FUNCTIONAL_ECO_PREFIX)

ifeq ($(FUNCTIONAL_ECO_MODE),metal)
# Metal-only mode: find the layout nets to rectify and their new functions,
# map those onto the spare types, and bind each gate to a free spare within
# reach of its unit.
FUNCTIONAL_ECO_METAL_DIR := $(FUNCTIONAL_ECO_DIR)/metal
FUNCTIONAL_ECO_SPARE_TYPES = $(shell echo 'source flow/settings.tcl; foreach {name count} $$spare_group {puts $$name}' | tclsh)
FUNCTIONAL_ECO_METAL_ARGS = --old-rtl $(FUNCTIONAL_ECO_DIR)/rtl_base.json --new-rtl $(FUNCTIONAL_ECO_DIR)/rtl_patched.json \
    --new-synth $(FUNCTIONAL_ECO_SYNTH_DIR)/$(DESIGN).v --layout $(FUNCTIONAL_ECO_BASE)/$(DESIGN).v \
    $(addprefix --lib ,$(FUNCTIONAL_ECO_LIBERTY)) $(addprefix --spare-type ,$(FUNCTIONAL_ECO_SPARE_TYPES))
FUNCTIONAL_ECO_BIND_ARGS = $(FUNCTIONAL_ECO_METAL_ARGS) --plan $(FUNCTIONAL_ECO_METAL_DIR)/plan.json \
    --mapped $(FUNCTIONAL_ECO_METAL_DIR)/mapped.v --base-def $(FUNCTIONAL_ECO_BASE)/$(DESIGN).def \
    --reach $(FUNCTIONAL_ECO_REACH) --prefix $(FUNCTIONAL_ECO_PREFIX)

$(FUNCTIONAL_ECO_METAL_DIR)/plan.json $(FUNCTIONAL_ECO_METAL_DIR)/cone.v &: $(FUNCTIONAL_ECO_DIR)/patch.sha scripts/metal_patch.py \
                                                                 $(MERGE_MAP_DIR)/merge_map.tsv scripts/merge_map.py
	@mkdir -p $(FUNCTIONAL_ECO_METAL_DIR)
	python3 scripts/metal_patch.py cone $(FUNCTIONAL_ECO_METAL_ARGS) --merge-map $(MERGE_MAP_DIR)/merge_map.tsv \
	    --out-dir $(FUNCTIONAL_ECO_METAL_DIR) \
	    > $(FUNCTIONAL_ECO_METAL_DIR)/cone.log 2>&1 || { cat $(FUNCTIONAL_ECO_METAL_DIR)/cone.log; exit 1; }
	@grep -v "^metal_patch:   " $(FUNCTIONAL_ECO_METAL_DIR)/cone.log

$(FUNCTIONAL_ECO_DIR)/patch.txt: $(FUNCTIONAL_ECO_METAL_DIR)/mapped.v $(FUNCTIONAL_ECO_METAL_DIR)/plan.json
	python3 scripts/metal_patch.py bind $(FUNCTIONAL_ECO_BIND_ARGS) --out $@ > $(FUNCTIONAL_ECO_DIR)/patch.log 2>&1 \
	    || { cat $(FUNCTIONAL_ECO_DIR)/patch.log; rm -f $@; exit 1; }
	@cat $(FUNCTIONAL_ECO_DIR)/patch.log
else
$(FUNCTIONAL_ECO_DIR)/patch.txt: $(FUNCTIONAL_ECO_DIR)/patch.sha
	python3 scripts/eco_patch.py $(FUNCTIONAL_ECO_PATCH_ARGS) --out $@ > $(FUNCTIONAL_ECO_DIR)/patch.log 2>&1 \
	    || { cat $(FUNCTIONAL_ECO_DIR)/patch.log; rm -f $@; exit 1; }
	@cat $(FUNCTIONAL_ECO_DIR)/patch.log
endif

# Map of the registers that the base's synthesis merged: which netlist
# register or constant carries each RTL register bit. It goes with the
# hand-off, and an ECO that would split a merged register stops.

.PHONY: merge-map merge-map-selftest

$(MERGE_MAP_DIR)/rtl_base.json: $(FUNCTIONAL_ECO_BASE_RTL) tools/elaborate.tcl
	@mkdir -p $(@D)
	$(FUNCTIONAL_ECO_ELABORATE)

$(MERGE_MAP_DIR)/merge_map.tsv: $(MERGE_MAP_DIR)/rtl_base.json $(MERGE_MAP_NETLIST) scripts/merge_map.py scripts/eco_patch.py
	python3 scripts/merge_map.py build --rtl $< --netlist $(MERGE_MAP_NETLIST) \
	    $(addprefix --lib ,$(FUNCTIONAL_ECO_LIBERTY)) $(MERGE_MAP_SYNTH_FACTS) --out $@

merge-map: $(MERGE_MAP_DIR)/merge_map.tsv

$(MERGE_MAP_SELFTEST_DIR)/%/functional_eco/rtl_patched.json: eco/selftest/%.patch FORCE
	$(MAKE) --no-print-directory BUILD=$(MERGE_MAP_SELFTEST_DIR)/$* FUNCTIONAL_ECO_DIR=$(MERGE_MAP_SELFTEST_DIR)/$*/functional_eco \
	    FUNCTIONAL_ECO_MODE=cells FUNCTIONAL_ECO_PATCHES=$< $@

# The check must stop a change of one register of a merged class, naming it,
# and pass the same change made to the whole class.
merge-map-selftest: $(MERGE_MAP_DIR)/merge_map.tsv $(MERGE_MAP_SELFTEST_DIR)/split_merged/functional_eco/rtl_patched.json \
                    $(MERGE_MAP_SELFTEST_DIR)/keep_merged/functional_eco/rtl_patched.json
	@if python3 scripts/merge_map.py check --map $< --old-rtl $(MERGE_MAP_DIR)/rtl_base.json \
	        --new-rtl $(MERGE_MAP_SELFTEST_DIR)/split_merged/functional_eco/rtl_patched.json \
	        > $(MERGE_MAP_SELFTEST_DIR)/split_merged.log 2>&1; then \
	    echo "merge-map-selftest: FAIL, the split register passed"; exit 1; \
	fi
	@grep -q 'u_mbist.expect_issued\[0\] no longer changes' $(MERGE_MAP_SELFTEST_DIR)/split_merged.log || \
	    { echo "merge-map-selftest: FAIL, the error does not name u_mbist.expect_issued[0]"; exit 1; }
	@grep -E "FAIL|no longer" $(MERGE_MAP_SELFTEST_DIR)/split_merged.log
	python3 scripts/merge_map.py check --map $< --old-rtl $(MERGE_MAP_DIR)/rtl_base.json \
	    --new-rtl $(MERGE_MAP_SELFTEST_DIR)/keep_merged/functional_eco/rtl_patched.json \
	    > $(MERGE_MAP_SELFTEST_DIR)/keep_merged.log
	@echo "merge-map-selftest: PASS, the split register was refused and the change of its whole class passed"

include tools/functional_eco.mk

# final views of the ECO: database, DEF, netlist and merged GDS
$(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).gds: $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).def flow/gds.py flow/settings.tcl
	@mkdir -p $(FUNCTIONAL_ECO_FINAL_DIR)
	cp $(addprefix $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN),.odb .def .v) $(FUNCTIONAL_ECO_FINAL_DIR)/
	$(PYTHON_EXE) flow/gds.py --def $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl --out $@

functional-eco: $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).gds

# The patch's own check must fail on a patch with one input on a wrong net.
functional-eco-selftest: $(FUNCTIONAL_ECO_DIR)/patch.txt
	@if python3 scripts/eco_patch.py $(FUNCTIONAL_ECO_PATCH_ARGS) --spoil \
	        --out $(FUNCTIONAL_ECO_DIR)/patch_spoiled.txt > $(FUNCTIONAL_ECO_DIR)/patch_selftest.log 2>&1; then \
	    echo "functional-eco-selftest: FAIL, the spoiled patch passed"; exit 1; \
	fi
	@grep -E "spoiled|FAIL|agrees" $(FUNCTIONAL_ECO_DIR)/patch_selftest.log
	@echo "functional-eco-selftest: PASS, the spoiled patch was refused"

# Frozen-layout exceptions of the ECO's sign-off: the cells that it swept.
# The file is committed, so a change of the ECO shows in review.
functional-eco-except: $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).def scripts/frozen_except.py
	python3 scripts/frozen_except.py $(FUNCTIONAL_ECO_STAGE_DIR)/changes.rpt --out $(FUNCTIONAL_ECO_EXCEPT)

# The flow's checks run on the ECO in its own build folder, with the copy's
# RTL and benches, and with the ECO's database taken as built (its final GDS
# is not, so that the views follow a new layout). The folders that the flow
# exports are named again, or the sub-make would write the base's views.
FUNCTIONAL_ECO_CHECK_MAKE = $(FUNCTIONAL_ECO_SUBMAKE) SIM_RTL_FILES="$(FUNCTIONAL_ECO_RTL_FILES)" \
    EQUIV_RTL_FILES="$(FUNCTIONAL_ECO_RTL_FILES)" \
    XCHECK_BENCH="$(SIM_KIT_MODELS) $(FUNCTIONAL_ECO_SRC)/tb/xcheck_tb.sv --top xcheck_tb" \
    BIST_FAULTS_BENCH="$(subst tb/,$(FUNCTIONAL_ECO_SRC)/tb/,$(BIST_FAULTS_BENCH))" \
    SIGNOFF_CONFIG=$(FUNCTIONAL_ECO_CONFIG) VIEWS_DIR=$(FUNCTIONAL_ECO_VIEWS) \
    HANDOFF_DIR=$(FUNCTIONAL_ECO_DIR)/handoff TIMING_VIEWS_DIR=$(FUNCTIONAL_ECO_DIR)/timing_views \
    -o $(FUNCTIONAL_ECO_SYNTH_DIR)/$(DESIGN).v -o $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).def \
    -o $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).odb

# floorplan targets on the ECO's final layout; a metal-only ECO's spares are
# counted as used, free or released
ifeq ($(FUNCTIONAL_ECO_MODE),metal)
FUNCTIONAL_ECO_FLOORPLAN_ARGS = --revision --released $(FUNCTIONAL_ECO_STAGE_DIR)/released.txt
endif
SPARE_UNITS ?= u_back.u_peak_out u_back.u_nms u_ring_node
SPARE_RADIUS ?= $(FUNCTIONAL_ECO_REACH)

functional-eco-check-floorplan: $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).gds
	python3 scripts/check_floorplan.py --def $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl \
	    --skip-fill $(FUNCTIONAL_ECO_FLOORPLAN_ARGS)
ifeq ($(FUNCTIONAL_ECO_MODE),metal)
	python3 scripts/spare_reach.py --def $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl \
	    --released $(FUNCTIONAL_ECO_STAGE_DIR)/released.txt $(addprefix --unit ,$(SPARE_UNITS)) \
	    --radius $(SPARE_RADIUS) --report $(FUNCTIONAL_ECO_DIR)/spares.txt
endif

# The base must be the layout that was released: its DEF's digest is
# committed with the revision.
FUNCTIONAL_ECO_BASE_DIGEST ?=

functional-eco-base-check: $(FUNCTIONAL_ECO_BASE)/$(DESIGN).def
	@if [ -z "$(FUNCTIONAL_ECO_BASE_DIGEST)" ]; then \
	    echo "functional-eco-base-check: FAIL, no digest of the base named"; exit 1; \
	fi
	@expected=$$(grep -v '^#' $(FUNCTIONAL_ECO_BASE_DIGEST) | cut -d' ' -f1); \
	got=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$expected" != "$$got" ]; then \
	    echo "functional-eco-base-check: FAIL, $< is not the released base ($$got)"; exit 1; \
	fi
	@if [ "$$( { cat $<; echo; } | sha256sum | cut -d' ' -f1)" = "$$(sha256sum $< | cut -d' ' -f1)" ]; then \
	    echo "functional-eco-base-check: FAIL, a changed copy of the base passed"; exit 1; \
	fi
	@echo "functional-eco-base-check: PASS, $< is the released base, and a copy with one more line is not"

# Masks of a metal-only ECO: no layer below Metal1 may differ from the base.
FUNCTIONAL_ECO_MASK_DIR := $(FUNCTIONAL_ECO_DIR)/masks
MASK_THREADS ?= 4

functional-eco-masks: $(FUNCTIONAL_ECO_FINAL_DIR)/$(DESIGN).gds scripts/compare_masks.py
	@mkdir -p $(FUNCTIONAL_ECO_MASK_DIR)
	$(PYTHON_EXE) scripts/compare_masks.py $(FUNCTIONAL_ECO_BASE)/$(DESIGN).gds $< --threads $(MASK_THREADS) \
	    --report $(FUNCTIONAL_ECO_MASK_DIR)/compare.txt

# The comparison must fail on a copy of the base with one cell moved by 2 um.
functional-eco-masks-selftest: $(FUNCTIONAL_ECO_BASE)/$(DESIGN).gds scripts/compare_masks.py scripts/spoil_gds.py
	@mkdir -p $(FUNCTIONAL_ECO_MASK_DIR)
	$(PYTHON_EXE) scripts/spoil_gds.py $< $(FUNCTIONAL_ECO_MASK_DIR)/moved.gds --change move
	@if $(PYTHON_EXE) scripts/compare_masks.py $< $(FUNCTIONAL_ECO_MASK_DIR)/moved.gds --threads $(MASK_THREADS) \
	        --report $(FUNCTIONAL_ECO_MASK_DIR)/moved.txt; then \
	    echo "functional-eco-masks-selftest: FAIL, the moved cell passed"; exit 1; \
	elif ! grep -q "^Activ.drawing .* FAIL" $(FUNCTIONAL_ECO_MASK_DIR)/moved.txt; then \
	    echo "functional-eco-masks-selftest: FAIL, Activ not named"; exit 1; \
	else \
	    echo "functional-eco-masks-selftest: PASS, the moved cell was found"; \
	fi

# The spare count must pass a spare bound in place of a released inverter,
# fail on the same layout without the released list, and fail on a spare
# with one input off its tie and its output open.
SPARE_SELFTEST_DIR := $(FUNCTIONAL_ECO_DIR)/spares_selftest

functional-eco-spares-selftest: $(FUNCTIONAL_ECO_BASE)/$(DESIGN).def
	@mkdir -p $(SPARE_SELFTEST_DIR)
	python3 scripts/rewire_spares.py $< $(SPARE_SELFTEST_DIR)/bound.def --mode bind \
	    --released-out $(SPARE_SELFTEST_DIR)/released.txt
	python3 scripts/spare_reach.py --def $(SPARE_SELFTEST_DIR)/bound.def --settings flow/settings.tcl \
	    --released $(SPARE_SELFTEST_DIR)/released.txt
	@if python3 scripts/spare_reach.py --def $(SPARE_SELFTEST_DIR)/bound.def --settings flow/settings.tcl; then \
	    echo "functional-eco-spares-selftest: FAIL, the unlisted released cell passed"; exit 1; \
	fi
	python3 scripts/rewire_spares.py $< $(SPARE_SELFTEST_DIR)/loose.def --mode loose --group 3
	@if python3 scripts/spare_reach.py --def $(SPARE_SELFTEST_DIR)/loose.def --settings flow/settings.tcl; then \
	    echo "functional-eco-spares-selftest: FAIL, the half-bound spare passed"; exit 1; \
	fi
	@echo "functional-eco-spares-selftest: PASS, the bound spare passed and both faults were found"

# A metal-only ECO must stop, naming the type and the unit, on a patch that
# needs more spares than the groups within reach hold: the parity of 128
# record bits in the end-of-frame record's LOSS bit.
EXHAUSTED_DIR := $(FUNCTIONAL_ECO_DIR)/exhausted_selftest

functional-eco-exhausted-selftest:
	@rm -f $(EXHAUSTED_DIR)/patch.txt
	@if $(MAKE) --no-print-directory FUNCTIONAL_ECO_MODE=metal FUNCTIONAL_ECO_DIR=$(EXHAUSTED_DIR) \
	        FUNCTIONAL_ECO_PATCHES=eco/selftest/spares_exhausted.patch $(EXHAUSTED_DIR)/patch.txt \
	        > $(FUNCTIONAL_ECO_DIR)/exhausted_selftest.log 2>&1; then \
	    echo "functional-eco-exhausted-selftest: FAIL, the patch too large for the spares was bound"; exit 1; \
	fi
	@grep -E "FAIL, .* needs [0-9]+ sg13g2_[a-z0-9_]+ but the spare groups within" $(FUNCTIONAL_ECO_DIR)/exhausted_selftest.log \
	    || { tail -20 $(FUNCTIONAL_ECO_DIR)/exhausted_selftest.log; \
	         echo "functional-eco-exhausted-selftest: FAIL, the stage did not stop on the spare count"; exit 1; }
	@echo "functional-eco-exhausted-selftest: PASS, the stage stopped and named the type and the unit"

# A metal-only ECO's check of the patch must fail on a patch with one input
# of a bound spare on a wrong net.
functional-eco-bind-selftest: $(FUNCTIONAL_ECO_DIR)/patch.txt
	@if python3 scripts/metal_patch.py bind $(FUNCTIONAL_ECO_BIND_ARGS) --spoil \
	        --out $(FUNCTIONAL_ECO_DIR)/patch_spoiled.txt > $(FUNCTIONAL_ECO_DIR)/bind_selftest.log 2>&1; then \
	    echo "functional-eco-bind-selftest: FAIL, the spoiled patch passed"; exit 1; \
	fi
	@grep -E "spoiled|differs|FAIL" $(FUNCTIONAL_ECO_DIR)/bind_selftest.log
	@echo "functional-eco-bind-selftest: PASS, the spoiled patch was refused"

# testbench of the copy through sign-off
functional-eco-bench: $(FUNCTIONAL_ECO_DIR)/design.json
	signoff run $(FUNCTIONAL_ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(FUNCTIONAL_ECO_DIR)/signoff-bench

ifeq ($(FUNCTIONAL_ECO_MODE),metal)
FUNCTIONAL_ECO_SELFTESTS := functional-eco-base-check functional-eco-bind-selftest functional-eco-masks functional-eco-masks-selftest \
                            functional-eco-spares-selftest functional-eco-exhausted-selftest merge-map-selftest
else
FUNCTIONAL_ECO_SELFTESTS := functional-eco-selftest
endif

functional-eco-checks: $(FUNCTIONAL_ECO_DIR)/design.json functional-eco functional-eco-check-floorplan $(FUNCTIONAL_ECO_SELFTESTS)
	$(FUNCTIONAL_ECO_CHECK_MAKE) check-route check-route-selftest scan-sim scan-sim-selftest bist-faults-sim \
	    bist-faults-selftest xcheck xcheck-selftest equiv equiv-selftest handoff handoff-check handoff-check-selftest \
	    handoff-timing-check handoff-timing-check-selftest

functional-eco-handoff: functional-eco
	$(FUNCTIONAL_ECO_CHECK_MAKE) handoff

# Copy the ECO's Liberty models and integration constraints into their own
# views folder, for sign-off to compare with a rebuild.
functional-eco-views: functional-eco-handoff
	@mkdir -p $(FUNCTIONAL_ECO_VIEWS)
	cp $(addprefix $(FUNCTIONAL_ECO_DIR)/handoff/$(DESIGN),_slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc _bist.sdc) \
	    $(FUNCTIONAL_ECO_VIEWS)/

functional-eco-signoff: functional-eco-checks
	signoff run $(FUNCTIONAL_ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(FUNCTIONAL_ECO_DIR)/signoff-full
	$(FUNCTIONAL_ECO_CHECK_MAKE) power-grid power-pictures power-grid-selftest POWER_SIGNOFF_DIR=$(FUNCTIONAL_ECO_DIR)/signoff-full

endif
