# Hand-off views of Assabet-NCC

# Each part sets its own folders, so that the other part's make, which
# exports them, cannot point a sub-make at its views.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_SELFTEST_DIR ?= $(BUILD)/handoff_selftest
PYTHON ?= python3

export HANDOFF_DIR

HANDOFF_SPEF := $(foreach corner,typ slow fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                 $(HANDOFF_DIR)/$(DESIGN)_physical.v $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(DESIGN)_scan.txt
CHECK_LEF = $(PYTHON) scripts/check_lef.py --def $(FINAL_DIR)/$(DESIGN).def --settings flow/settings.tcl
SCAN_CHAINS = $(shell printf 'source flow/settings.tcl\nputs $$scan_chains\n' | tclsh)

.PHONY: handoff handoff-check handoff-check-selftest handoff-views

handoff: $(HANDOFF_VIEWS) handoff-timing

# Sign-off compares the committed abstract with a fresh one.
part-checks: $(HANDOFF_DIR)/$(DESIGN).lef

# The views are read from the final folder, which the flow writes whole
# with its GDS, so each view follows that GDS.
include tools/handoff.mk

# merged layout of the flow
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# scan chains of the logical netlist
$(HANDOFF_DIR)/$(DESIGN)_scan.txt: $(HANDOFF_DIR)/$(DESIGN).v scripts/scan_chains.py flow/settings.tcl
	$(PYTHON) scripts/scan_chains.py $< --chains $(SCAN_CHAINS) --list $@

# abstract against the final DEF
handoff-check: $(HANDOFF_LEF)
	$(CHECK_LEF) --lef $(HANDOFF_LEF)

# The check must pass on the abstract and fail on each spoiled copy of it,
# in the part that the copy's name gives.
handoff-check-selftest: $(HANDOFF_LEF)
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@$(CHECK_LEF) --lef $(HANDOFF_LEF) > $(HANDOFF_SELFTEST_DIR)/clean.log || \
	    { cat $(HANDOFF_SELFTEST_DIR)/clean.log; echo "handoff-check-selftest: FAIL, the abstract itself fails"; exit 1; }
	$(CHECK_LEF) --lef $(HANDOFF_LEF) --spoil $(HANDOFF_SELFTEST_DIR)/spoiled
	@for lef in $(HANDOFF_SELFTEST_DIR)/spoiled/*.lef; do \
	    name=$$(basename $$lef .lef); topic=$${name%%_*}; \
	    if $(CHECK_LEF) --lef $$lef > $(HANDOFF_SELFTEST_DIR)/$$name.log; then \
	        echo "handoff-check-selftest: FAIL, $$name.lef passed"; exit 1; \
	    elif grep -q "^check_lef: FAIL $$topic:" $(HANDOFF_SELFTEST_DIR)/$$name.log; then \
	        grep -m1 "^check_lef: FAIL $$topic:" $(HANDOFF_SELFTEST_DIR)/$$name.log; \
	    else \
	        cat $(HANDOFF_SELFTEST_DIR)/$$name.log; \
	        echo "handoff-check-selftest: FAIL, $$name.lef did not fail in $$topic"; exit 1; \
	    fi; \
	done
	@echo "handoff-check-selftest: PASS, each spoiled abstract was caught"

# Renew the committed abstract from the built one.
handoff-views: $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(VIEWS_DIR)
	cp $< $(VIEWS_DIR)/$(DESIGN).lef
