# Assabet-NCC build

DESIGN := assabet_ncc
THREADS := 8

# The two-lane block builds under build/, and the one-lane derivative
# (PART=1l) under build/1l with its own settings, at the 160 MHz period.
PART := 2l
ifeq ($(PART),1l)
BUILD := build/1l
RTL_DEFINES := ASSABET_ONE_LANE
CORE_PERIOD := 6.25
SIGNOFF_NAME := $(DESIGN)_1l
DESIGN_FILE := designs/$(DESIGN)_1l.json
VIEWS_DIR := views/1l
export CORE_PERIOD
else ifeq ($(PART),2l)
BUILD := build
RTL_DEFINES :=
SIGNOFF_NAME := $(DESIGN)
DESIGN_FILE := design.json
VIEWS_DIR := views
else
$(error PART is 2l or 1l, not $(PART))
endif

RTL_FILES := rtl/assabet_pkg.sv $(filter-out rtl/assabet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE := constraints/$(DESIGN).sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
SELFTEST_DIR := $(BUILD)/check_floorplan
ROUTE_SELFTEST_DIR := $(BUILD)/check_route

# a Python with the klayout module, for the GDS merge
PYTHON_EXE ?= python3

export DESIGN THREADS RTL_FILES SDC_FILE PART RTL_DEFINES DESIGN_FILE
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR CTS_DIR ROUTE_DIR ECO_DIR FINAL_DIR

# the derivative's settings, sourced by flow/settings.tcl
PART_SETTINGS := $(if $(filter 1l,$(PART)),flow/settings_1l.tcl)

FLOORPLAN_SCRIPTS := flow/settings.tcl $(PART_SETTINGS) flow/open.tcl flow/floorplan.tcl flow/macros.tcl \
                     flow/pins.tcl flow/pin_order.tcl flow/scan_swap.tcl flow/pdn.tcl flow/edge_bars.tcl
PLACE_SCRIPTS := flow/settings.tcl $(PART_SETTINGS) flow/open.tcl flow/place.tcl flow/tie_cells.tcl flow/spare_cells.tcl flow/corner_blockages.tcl flow/capture_flops.tcl flow/port_flops.tcl flow/scan_stitch.tcl \
                 flow/reports.tcl
CTS_SCRIPTS := flow/settings.tcl $(PART_SETTINGS) flow/open.tcl flow/cts.tcl flow/macro_clocks.tcl flow/reports.tcl
ROUTE_SCRIPTS := flow/settings.tcl $(PART_SETTINGS) flow/open.tcl flow/route.tcl flow/timing.tcl flow/reports.tcl flow/route_reports.tcl
ECO_SCRIPTS := flow/settings.tcl $(PART_SETTINGS) flow/open.tcl flow/eco.tcl flow/timing.tcl flow/reports.tcl flow/route_reports.tcl

.PHONY: all synth floorplan place cts route eco final picture check-floorplan check-floorplan-selftest \
        check-route check-route-selftest early clean FORCE

all: final picture check-floorplan

# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a stage is redone when the
# content of an input changes and not when only its date does.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILE) flow/settings.tcl $(PART_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(call update_stamp,$(RTL_FILES) $(RTL_DEFINES) $(CORE_PERIOD))

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(DESIGN).v $(SDC_FILE) $(FLOORPLAN_SCRIPTS) tools/tools.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(DESIGN).odb $(SDC_FILE) $(PLACE_SCRIPTS) tools/tools.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(DESIGN).odb $(SDC_FILE) $(CTS_SCRIPTS) tools/tools.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/$(DESIGN).odb $(SDC_FILE) $(ROUTE_SCRIPTS) tools/tools.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(DESIGN).odb $(SDC_FILE) $(ECO_SCRIPTS) tools/tools.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

include tools/tools.mk

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def
place: $(PLACE_DIR)/$(DESIGN).def
cts: $(CTS_DIR)/$(DESIGN).def
route: $(ROUTE_DIR)/$(DESIGN).def
eco: $(ECO_DIR)/$(DESIGN).def
final: $(FINAL_DIR)/$(DESIGN).gds

# final views: the ECO's database, DEF and netlist, and the merged GDS
$(FINAL_DIR)/$(DESIGN).gds: $(ECO_DIR)/$(DESIGN).def flow/gds.py flow/settings.tcl $(PART_SETTINGS)
	@mkdir -p $(FINAL_DIR)
	cp $(ECO_DIR)/$(DESIGN).odb $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).v $(FINAL_DIR)/
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl --out $@

# pictures
picture: $(PLACE_DIR)/$(DESIGN).png $(FLOORPLAN_DIR)/$(DESIGN).png $(ROUTE_DIR)/$(DESIGN).png

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

# floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN).def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# The same check must fail on a copy of the placed design with one macro
# flipped, and on one without its last spare group, which the test writes
# itself.
check-floorplan-selftest: $(PLACE_DIR)/$(DESIGN).def
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/flip_macro.py $< $(SELFTEST_DIR)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(SELFTEST_DIR)/flipped.def --settings flow/settings.tcl; then \
	    echo "check-floorplan-selftest: FAIL, the flipped macro passed"; exit 1; \
	else \
	    echo "check-floorplan-selftest: PASS, the flipped macro was found"; \
	fi
	python3 scripts/drop_spare_group.py $< $(SELFTEST_DIR)/spare_missing.def
	@if python3 scripts/check_floorplan.py --def $(SELFTEST_DIR)/spare_missing.def --settings flow/settings.tcl; then \
	    echo "check-floorplan-selftest: FAIL, the missing spare group passed"; exit 1; \
	else \
	    echo "check-floorplan-selftest: PASS, the missing spare group was found"; \
	fi

# Router violations, negative slack, open ends and overflow of the final
# layout, against the sign-off pending list
check-route: $(ECO_DIR)/$(DESIGN).def
	python3 scripts/check_route.py --summary $(ECO_DIR)/summary.txt --drc $(ECO_DIR)/drc.rpt \
	    --pending signoff/pending

# The same check must fail on a copy of the results with one router violation
# and negative slack added.
check-route-selftest: $(ECO_DIR)/$(DESIGN).def
	python3 scripts/check_route.py --summary $(ECO_DIR)/summary.txt --drc $(ECO_DIR)/drc.rpt \
	    --pending signoff/pending --spoil $(ROUTE_SELFTEST_DIR)
	@python3 scripts/check_route.py --summary $(ROUTE_SELFTEST_DIR)/summary.txt --drc $(ROUTE_SELFTEST_DIR)/drc.rpt \
	    --pending signoff/pending > $(ROUTE_SELFTEST_DIR)/check.log; \
	cat $(ROUTE_SELFTEST_DIR)/check.log; \
	if grep -q "^FAIL  router violations" $(ROUTE_SELFTEST_DIR)/check.log && grep -q "^FAIL  wns_ns" $(ROUTE_SELFTEST_DIR)/check.log; then \
	    echo "check-route-selftest: PASS, the violation and the negative slack were caught"; \
	else \
	    echo "check-route-selftest: FAIL, the spoiled results were not caught"; exit 1; \
	fi

# constraints and taps before routing
early: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $< --out $(BUILD)/signoff-early

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) \
	    $(SELFTEST_DIR) $(ROUTE_SELFTEST_DIR)

include verify.mk
include handoff.mk
include timing_views.mk
include functional_eco.mk
include eco_check.mk
include tools/mutant_proof.mk
