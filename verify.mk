# Verification and sign-off targets of the Assabet-NCC build

PYTHON ?= python3

include tools/sim.mk
include tools/equiv.mk
include power.mk
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test ci model-test cases cases-check bench bench-ci signoff

# reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Regenerate every case in a scratch folder and compare it with the
# committed files, so a change of the generator cannot go unnoticed.
cases-check:
	@rm -rf $(BUILD)/cases-check
	@mkdir -p $(BUILD)/cases-check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases-check > $(BUILD)/cases-check.log
	diff -r $(BUILD)/cases-check tests/cases
	@echo "cases-check: PASS"

# testbench on the RTL, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# the checks of every landing
ci: model-test cases-check xcheck-rtl xcheck-selftest bench-ci final check-floorplan check-floorplan-selftest check-route check-route-selftest scan-sim scan-sim-selftest equiv equiv-selftest early \
    handoff handoff-check handoff-check-selftest handoff-timing-check handoff-timing-check-selftest \
    bist-faults-sim bist-faults-selftest merge-map-selftest mutant-proof mutant-proof-selftest

test: ci

# whole sign-off
signoff: final merge-map scan-sim scan-sim-selftest bist-faults-sim bist-faults-selftest xcheck xcheck-selftest equiv equiv-selftest \
         handoff handoff-check handoff-check-selftest handoff-timing-check handoff-timing-check-selftest
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-full
	$(MAKE) power-grid power-pictures power-grid-selftest POWER_SIGNOFF_DIR=$(BUILD)/signoff-full

# Layout picture of the README, scaled down from the latest layout's picture
LAYOUT_PICTURE ?= $(ROUTE_DIR)/$(DESIGN).png

readme-picture: $(LAYOUT_PICTURE)
	convert $< -resize 640x -strip -colors 64 doc/layout.png
