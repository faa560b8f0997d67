# Power grid checks of Assabet-NCC

BUILD ?= build
DESIGN ?= assabet_ncc
PYTHON ?= python3

POWER_SIGNOFF_DIR ?= $(BUILD)/signoff-full
POWER_DEF ?= $(BUILD)/final/$(DESIGN).def
POWER_DIR ?= $(BUILD)/power_grid
POWER_SELFTEST_DIR ?= $(BUILD)/power_grid_selftest
POWER_SELFTEST_LAYER := TopMetal1
POWER_SELFTEST_RAIL := Metal1
POWER_SELFTEST_WIDTH := 0.30
POWER_SELFTEST_SHIFT := 12
POWER_DOC_DIR ?= doc/power
POWER_RUN_NAME ?= $(notdir $(POWER_SIGNOFF_DIR))
POWER_LAYOUT_COMMIT ?=
POWER_GRID := $(PYTHON) scripts/power_grid.py --signoff $(POWER_SIGNOFF_DIR) --def $(POWER_DEF) \
    --run-name "$(POWER_RUN_NAME)" $(if $(POWER_LAYOUT_COMMIT),--commit $(POWER_LAYOUT_COMMIT))

.PHONY: power-signoff power-grid power-pictures power-grid-selftest power-handoff

# power and static IR of the final layout, in a sign-off folder of their own
power-signoff: $(POWER_DEF)
	signoff run signoff/$(SIGNOFF_NAME).toml -j 4 --only power,ir --out $(BUILD)/so-power

# tap currents, current density, IR drop and utilization
power-grid: $(POWER_DEF)
	$(POWER_GRID) --out $(POWER_DIR) taps density ir utilization

# IR drop and current density maps of each supply net
power-pictures: $(POWER_DEF)
	$(POWER_GRID) --out $(POWER_DIR) pictures

# Tables and maps of doc/power.rst. The layout's commit must be given,
# because the run's folder does not record it.
power-handoff: $(POWER_DEF)
	@if [ -z "$(POWER_LAYOUT_COMMIT)" ]; then \
	    echo "power-handoff: FAIL, give the commit of the run's layout as POWER_LAYOUT_COMMIT"; exit 1; \
	fi
	$(POWER_GRID) --out $(POWER_DIR) --doc $(POWER_DOC_DIR) handoff

# The density check must fail on two spoiled copies and name the layer:
# the largest TopMetal1 current raised twentyfold, and the largest current
# on a Metal1 rail raised twentyfold with that rail drawn narrower than
# 0.36 um, where the fixed current limit holds. The tap check must fail on a
# DEF whose first VDD landing lies 12 um east of where sign-off fed the grid.
power-grid-selftest: $(POWER_DEF)
	$(PYTHON) scripts/power_grid.py spoil --signoff $(POWER_SIGNOFF_DIR) --layer $(POWER_SELFTEST_LAYER) \
	    --out $(POWER_SELFTEST_DIR)/strap
	@if $(PYTHON) scripts/power_grid.py density --signoff $(POWER_SELFTEST_DIR)/strap --def $(POWER_DEF) \
	    --out $(POWER_SELFTEST_DIR)/strap; then \
	    echo "power-grid-selftest: FAIL, the raised segment passed"; exit 1; \
	fi
	@if awk -F, '$$1 == "$(POWER_SELFTEST_LAYER)" && $$6 > 100 { found = 1 } END { exit !found }' \
	    $(POWER_SELFTEST_DIR)/strap/density.csv; then \
	    echo "power-grid-selftest: the raised $(POWER_SELFTEST_LAYER) segment was found"; \
	else \
	    echo "power-grid-selftest: FAIL, $(POWER_SELFTEST_LAYER) was not flagged"; exit 1; \
	fi
	$(PYTHON) scripts/power_grid.py spoil --signoff $(POWER_SIGNOFF_DIR) --def $(POWER_DEF) \
	    --layer $(POWER_SELFTEST_RAIL) --narrow $(POWER_SELFTEST_WIDTH) --out $(POWER_SELFTEST_DIR)/rail
	@if $(PYTHON) scripts/power_grid.py density --signoff $(POWER_SELFTEST_DIR)/rail \
	    --def $(POWER_SELFTEST_DIR)/rail/$(notdir $(POWER_DEF)) --out $(POWER_SELFTEST_DIR)/rail; then \
	    echo "power-grid-selftest: FAIL, the raised narrow segment passed"; exit 1; \
	fi
	@if awk -F, '$$1 == "$(POWER_SELFTEST_RAIL)" && $$2 == "mA" && $$6 > 100 { found = 1 } END { exit !found }' \
	    $(POWER_SELFTEST_DIR)/rail/density.csv; then \
	    echo "power-grid-selftest: the narrow $(POWER_SELFTEST_RAIL) segment was held to the fixed limit and found"; \
	else \
	    echo "power-grid-selftest: FAIL, the narrow $(POWER_SELFTEST_RAIL) segment was not flagged on the fixed limit"; \
	    exit 1; \
	fi
	$(PYTHON) scripts/power_grid.py spoil --signoff $(POWER_SIGNOFF_DIR) --def $(POWER_DEF) \
	    --move-tap $(POWER_SELFTEST_SHIFT) --out $(POWER_SELFTEST_DIR)/tap
	@if $(PYTHON) scripts/power_grid.py taps --signoff $(POWER_SELFTEST_DIR)/tap \
	    --def $(POWER_SELFTEST_DIR)/tap/$(notdir $(POWER_DEF)) --out $(POWER_SELFTEST_DIR)/tap \
	    > $(POWER_SELFTEST_DIR)/tap/taps.log 2>&1; then \
	    echo "power-grid-selftest: FAIL, the moved landing passed"; exit 1; \
	fi
	@if grep -q "is held by the solver\|taps miss" $(POWER_SELFTEST_DIR)/tap/taps.log; then \
	    echo "power-grid-selftest: the landing moved by $(POWER_SELFTEST_SHIFT) um was found"; \
	else \
	    echo "power-grid-selftest: FAIL, the moved landing failed for another reason"; \
	    tail -3 $(POWER_SELFTEST_DIR)/tap/taps.log; exit 1; \
	fi
	@echo "power-grid-selftest: PASS"
