# Power grid checks of Assabet-NCC

BUILD ?= build
DESIGN ?= assabet_ncc
PYTHON ?= python3

POWER_SIGNOFF_DIR ?= $(BUILD)/signoff-full
POWER_DEF ?= $(BUILD)/final/$(DESIGN).def
POWER_DIR := $(BUILD)/power_grid
POWER_SELFTEST_DIR := $(BUILD)/power_grid_selftest
POWER_SELFTEST_LAYER := TopMetal1
POWER_GRID := $(PYTHON) scripts/power_grid.py --signoff $(POWER_SIGNOFF_DIR) --def $(POWER_DEF)

.PHONY: power-signoff power-grid power-pictures power-grid-selftest

# power and static IR of the final layout, in a sign-off folder of their own
power-signoff: $(POWER_DEF)
	signoff run signoff/$(DESIGN).toml -j 4 --only power,ir --out $(BUILD)/so-power

# tap currents, current density, IR drop and utilization
power-grid: $(POWER_DEF)
	$(POWER_GRID) --out $(POWER_DIR) taps density ir utilization

# IR drop and current density maps of each supply net
power-pictures: $(POWER_DEF)
	$(POWER_GRID) --out $(POWER_DIR) pictures

# The density check must fail on a copy of the segment currents with the
# largest TopMetal1 current raised twentyfold, and name that layer.
power-grid-selftest: $(POWER_DEF)
	$(PYTHON) scripts/power_grid.py spoil --signoff $(POWER_SIGNOFF_DIR) --layer $(POWER_SELFTEST_LAYER) \
	    --out $(POWER_SELFTEST_DIR)
	@if $(PYTHON) scripts/power_grid.py density --signoff $(POWER_SELFTEST_DIR) --def $(POWER_DEF) \
	    --out $(POWER_SELFTEST_DIR); then \
	    echo "power-grid-selftest: FAIL, the raised segment passed"; exit 1; \
	fi
	@if awk -F, '$$1 == "$(POWER_SELFTEST_LAYER)" && $$6 > 100 { found = 1 } END { exit !found }' \
	    $(POWER_SELFTEST_DIR)/density.csv; then \
	    echo "power-grid-selftest: PASS, the raised $(POWER_SELFTEST_LAYER) segment was found"; \
	else \
	    echo "power-grid-selftest: FAIL, $(POWER_SELFTEST_LAYER) was not flagged"; exit 1; \
	fi
