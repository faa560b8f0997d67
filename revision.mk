# Revision 1.2 of Assabet-NCC, a functional ECO on the layout of release 1.1

# The rules below build the revision from the top level only; its own build
# folder runs the release's rules.
ifndef REVISION_BUILD

REVISION_DIR := $(BUILD)/rev12
REVISION_SRC := $(REVISION_DIR)/src
REVISION_SYNTH_DIR := $(REVISION_DIR)/synth
REVISION_ECO_DIR := $(REVISION_DIR)/eco
REVISION_FINAL_DIR := $(REVISION_DIR)/final
REVISION_PREFIX := eco12_
REVISION_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
REVISION_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.rst model/*.py model/*.rst))
REVISION_RTL_FILES := $(addprefix $(REVISION_SRC)/,$(RTL_FILES))
REVISION_CONFIG := signoff/$(DESIGN)_r12.toml
REVISION_RUNS := +test=threshold_boundary
REVISION_LIBERTY = $(shell echo 'source flow/settings.tcl; puts $$corner_libs(slow)' | tclsh)

.PHONY: revision revision-final revision-bench revision-ci revision-checks revision-handoff revision-signoff \
        revision-model-test revision-cases-check revision-check-floorplan revision-except revision-patch-selftest revision-views

revision: revision-final

# copy of the frozen sources with the revision's patches applied
$(REVISION_DIR)/src.sha: $(REVISION_SOURCES) $(REVISION_PATCHES) FORCE
	$(call update_stamp)

$(REVISION_SRC)/applied: $(REVISION_DIR)/src.sha
	rm -rf $(REVISION_SRC)
	@mkdir -p $(REVISION_SRC)
	cp -r rtl tb model $(REVISION_SRC)/
	for patch in $(REVISION_PATCHES); do \
	    patch -d $(REVISION_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

$(REVISION_RTL_FILES): $(REVISION_SRC)/applied ;

# design description of the copy, with the revision's own bench run added
$(REVISION_DIR)/design.json: design.json scripts/revision_design.py $(REVISION_SRC)/applied
	python3 scripts/revision_design.py design.json --copy $(REVISION_SRC) \
	    $(addprefix --run ,$(REVISION_RUNS)) --out $@

# model and case check of the copy
revision-model-test: $(REVISION_SRC)/applied
	$(PYTHON) $(REVISION_SRC)/model/test_model.py

revision-cases-check: $(REVISION_SRC)/applied
	@rm -rf $(REVISION_DIR)/cases-check
	@mkdir -p $(REVISION_DIR)/cases-check
	$(PYTHON) $(REVISION_SRC)/model/gen_cases.py --out $(REVISION_DIR)/cases-check > $(REVISION_DIR)/cases-check.log
	diff -r $(REVISION_DIR)/cases-check tests/cases
	@echo "revision-cases-check: PASS, the revision's model gives the committed cases"

# synthesis of the copy, by the release's own rule in a build folder of its own
REVISION_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(REVISION_DIR) REVISION_BUILD=1 RTL_FILES="$(REVISION_RTL_FILES)"

$(REVISION_SYNTH_DIR)/$(DESIGN).v: $(REVISION_SRC)/applied FORCE
	$(REVISION_SUBMAKE) $@

# Elaborate both RTL versions into single-bit gates and find the register
# inputs whose logic changed, then copy their cones from the new synthesis.
# The script simulates each changed input after the patch and writes no
# patch that differs from the new synthesis.
$(REVISION_DIR)/rtl_release.json: $(RTL_FILES) scripts/elaborate.tcl
	@mkdir -p $(@D)
	ELABORATE_FILES="$(RTL_FILES)" ELABORATE_JSON=$@ ELABORATE_LIBERTY="$(REVISION_LIBERTY)" \
	    yosys -q -l $(REVISION_DIR)/rtl_release.log -c scripts/elaborate.tcl > /dev/null

$(REVISION_DIR)/rtl_revision.json: $(REVISION_RTL_FILES) scripts/elaborate.tcl
	@mkdir -p $(@D)
	ELABORATE_FILES="$(REVISION_RTL_FILES)" ELABORATE_JSON=$@ ELABORATE_LIBERTY="$(REVISION_LIBERTY)" \
	    yosys -q -l $(REVISION_DIR)/rtl_revision.log -c scripts/elaborate.tcl > /dev/null

$(REVISION_DIR)/patch.sha: $(REVISION_DIR)/rtl_release.json $(REVISION_DIR)/rtl_revision.json \
                           $(REVISION_SYNTH_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds scripts/eco_patch.py FORCE
	$(call update_stamp)

$(REVISION_DIR)/patch.txt: $(REVISION_DIR)/patch.sha
	python3 scripts/eco_patch.py --old-rtl $(REVISION_DIR)/rtl_release.json --new-rtl $(REVISION_DIR)/rtl_revision.json \
	    --new-synth $(REVISION_SYNTH_DIR)/$(DESIGN).v \
	    --layout $(FINAL_DIR)/$(DESIGN).v $(addprefix --lib ,$(REVISION_LIBERTY)) --prefix $(REVISION_PREFIX) \
	    --out $@ | tee $(REVISION_DIR)/patch.log

include tools/revision.mk

# final views of the revision: database, DEF, netlist and merged GDS
$(REVISION_FINAL_DIR)/$(DESIGN).gds: $(REVISION_ECO_DIR)/$(DESIGN).def flow/gds.py flow/settings.tcl
	@mkdir -p $(REVISION_FINAL_DIR)
	cp $(REVISION_ECO_DIR)/$(DESIGN).odb $(REVISION_ECO_DIR)/$(DESIGN).def $(REVISION_ECO_DIR)/$(DESIGN).v $(REVISION_FINAL_DIR)/
	$(PYTHON_EXE) flow/gds.py --def $(REVISION_FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl --out $@

revision-final: $(REVISION_FINAL_DIR)/$(DESIGN).gds

# The patch's own check must fail on a patch with one input on a wrong net.
revision-patch-selftest: $(REVISION_DIR)/patch.txt
	@if python3 scripts/eco_patch.py --old-rtl $(REVISION_DIR)/rtl_release.json --new-rtl $(REVISION_DIR)/rtl_revision.json \
	        --new-synth $(REVISION_SYNTH_DIR)/$(DESIGN).v --layout $(FINAL_DIR)/$(DESIGN).v \
	        $(addprefix --lib ,$(REVISION_LIBERTY)) --prefix $(REVISION_PREFIX) --spoil \
	        --out $(REVISION_DIR)/patch_spoiled.txt > $(REVISION_DIR)/patch_selftest.log 2>&1; then \
	    echo "revision-patch-selftest: FAIL, the spoiled patch passed"; exit 1; \
	fi
	@grep -E "spoiled|FAIL|agrees" $(REVISION_DIR)/patch_selftest.log
	@echo "revision-patch-selftest: PASS, the spoiled patch was refused"

# Frozen-layout exceptions of the revision's sign-off: the cells that the
# ECO swept. The file is committed, so a change of the ECO shows in review.
REVISION_EXCEPT := signoff/$(DESIGN)_r12.swept.toml

revision-except: $(REVISION_ECO_DIR)/$(DESIGN).def scripts/frozen_except.py
	python3 scripts/frozen_except.py $(REVISION_ECO_DIR)/changes.rpt --out $(REVISION_EXCEPT)

# The release's checks run on the revision in its own build folder, with the
# copy's RTL and benches, and with the revision's ECO taken as built (its
# final GDS is not, so that the views follow a new layout). The
# folders that the release exports are named again, or the sub-make would
# write the release's views.
REVISION_CHECK_MAKE = $(REVISION_SUBMAKE) SIM_RTL_FILES="$(REVISION_RTL_FILES)" EQUIV_RTL_FILES="$(REVISION_RTL_FILES)" \
    XCHECK_BENCH="$(SIM_KIT_MODELS) $(REVISION_SRC)/tb/xcheck_tb.sv --top xcheck_tb" \
    BIST_FAULTS_BENCH="$(subst tb/,$(REVISION_SRC)/tb/,$(BIST_FAULTS_BENCH))" \
    SIGNOFF_CONFIG=$(REVISION_CONFIG) VIEWS_DIR=views/r12 \
    HANDOFF_DIR=$(REVISION_DIR)/handoff TIMING_VIEWS_DIR=$(REVISION_DIR)/timing_views \
    -o $(REVISION_SYNTH_DIR)/$(DESIGN).v -o $(REVISION_ECO_DIR)/$(DESIGN).def -o $(REVISION_ECO_DIR)/$(DESIGN).odb

# floorplan targets on the revision's final layout
revision-check-floorplan: $(REVISION_FINAL_DIR)/$(DESIGN).gds
	python3 scripts/check_floorplan.py --def $(REVISION_FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl --skip-fill

# testbench of the copy through sign-off
revision-bench: $(REVISION_DIR)/design.json
	signoff run $(REVISION_CONFIG) -j $(THREADS) --only lock,design,bench --out $(REVISION_DIR)/signoff-bench

# the revision's part of every landing
# Coverage and mutants of the copy are measured by make signoff, to keep CI
# within half an hour.
revision-ci: revision-model-test revision-cases-check revision-bench revision-final revision-patch-selftest
	$(REVISION_CHECK_MAKE) xcheck-rtl check-route
	$(MAKE) --no-print-directory revision-check-floorplan

# the checks of a sign-off
revision-checks: $(REVISION_DIR)/design.json revision-final revision-check-floorplan revision-patch-selftest
	$(REVISION_CHECK_MAKE) check-route check-route-selftest scan-sim scan-sim-selftest bist-faults-sim \
	    bist-faults-selftest xcheck xcheck-selftest equiv equiv-selftest handoff handoff-check handoff-check-selftest \
	    handoff-timing-check handoff-timing-check-selftest

revision-handoff: revision-final
	$(REVISION_CHECK_MAKE) handoff

# Copy the revision's Liberty models and integration constraints, which
# differ from release 1.1's, into views/r12, for sign-off to compare with a
# rebuild. Its LEF abstract equals release 1.1's, and sign-off compares it
# with that one.
revision-views: revision-handoff
	@mkdir -p views/r12
	cp $(addprefix $(REVISION_DIR)/handoff/$(DESIGN),_slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc _bist.sdc) views/r12/

revision-signoff: revision-checks
	signoff run $(REVISION_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REVISION_DIR)/signoff-full
	$(REVISION_CHECK_MAKE) power-grid power-pictures power-grid-selftest POWER_SIGNOFF_DIR=$(REVISION_DIR)/signoff-full

# make handoff builds the revision's views too
handoff: revision-handoff

endif
