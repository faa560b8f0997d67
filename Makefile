# Assabet-NCC build

DESIGN := assabet_ncc
THREADS := 8
BUILD := build

RTL_FILES := rtl/assabet_pkg.sv $(filter-out rtl/assabet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE := constraints/$(DESIGN).sdc

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
SELFTEST_DIR := $(BUILD)/check_floorplan

export DESIGN THREADS RTL_FILES SDC_FILE
export SYNTH_DIR FLOORPLAN_DIR PLACE_DIR

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/open.tcl flow/floorplan.tcl flow/macros.tcl \
                     flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl flow/edge_bars.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/open.tcl flow/place.tcl flow/capture_flops.tcl flow/scan_stitch.tcl \
                 flow/reports.tcl

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-selftest early clean FORCE

all: place picture check-floorplan

# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a stage is redone when the
# content of an input changes and not when only its date does.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SDC_FILE) flow/settings.tcl tools/synth.tcl tools/tools.mk FORCE
	$(call update_stamp,$(RTL_FILES))

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(DESIGN).v $(SDC_FILE) $(FLOORPLAN_SCRIPTS) tools/tools.mk FORCE
	$(call update_stamp)

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(DESIGN).odb $(SDC_FILE) $(PLACE_SCRIPTS) tools/tools.mk FORCE
	$(call update_stamp)

include tools/tools.mk

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).def
place: $(PLACE_DIR)/$(DESIGN).def

# pictures
picture: $(PLACE_DIR)/$(DESIGN).png $(FLOORPLAN_DIR)/$(DESIGN).png

$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

# floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN).def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# The same check must fail on a copy of the placed design with one macro
# flipped, which the test writes itself.
check-floorplan-selftest: $(PLACE_DIR)/$(DESIGN).def
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/flip_macro.py $< $(SELFTEST_DIR)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(SELFTEST_DIR)/flipped.def --settings flow/settings.tcl; then \
	    echo "check-floorplan-selftest: FAIL, the flipped macro passed"; exit 1; \
	else \
	    echo "check-floorplan-selftest: PASS, the flipped macro was found"; \
	fi

# constraints and taps before routing
early: $(PLACE_DIR)/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(SELFTEST_DIR)

include verify.mk
