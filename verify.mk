# Verification and sign-off targets of the Assabet-NCC build

PYTHON ?= python3

include tools/sim.mk
include tools/equiv.mk
include power.mk
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_CONFIG_180 := signoff/$(DESIGN)_180.toml

.PHONY: test ci model-test cases cases-check bench bench-ci signoff alignment-sim alignment-selftest \
        reset-merge-sim reset-merge-selftest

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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# the checks of every landing
ci: model-test cases-check xcheck-rtl xcheck-selftest bench-ci final check-floorplan check-floorplan-selftest check-route check-route-selftest scan-sim scan-sim-selftest equiv equiv-selftest early \
    handoff handoff-check handoff-check-selftest handoff-timing-check handoff-timing-check-selftest \
    bist-faults-sim bist-faults-selftest merge-map-selftest mutant-proof mutant-proof-selftest \
    alignment-sim alignment-selftest reset-merge-sim reset-merge-selftest
	$(MAKE) PART=1l ci-1l

# The one-lane derivative's bench and alignment bench, and its layout through
# detailed routing with the flow's checks
.PHONY: ci-1l
ci-1l: xcheck-rtl bench final check-floorplan check-floorplan-selftest check-route alignment-sim alignment-selftest early

test: ci

# column alignment: every pixel must enter its row's prefix within three
# cycles of its acceptance, and within four of its line-buffer read address
alignment-sim: alignment-sim-rtl alignment-sim-synth alignment-sim-final

# copy of the RTL with one patch of tests/mutants, in a self-test's own folder
define patched_copy
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(SIM_RTL_FILES) $(@D)/rtl/
	cd $(@D) && patch -p1 --fuzz=0 < $(CURDIR)/$<
	@touch $@
endef

.PRECIOUS: $(ALIGNMENT_DIR)/selftest/%/patched $(RESET_MERGE_DIR)/selftest/%/patched

$(ALIGNMENT_DIR)/selftest/%/patched: tests/mutants/%.patch $(SIM_RTL_FILES)
	$(patched_copy)

$(RESET_MERGE_DIR)/selftest/%/patched: tests/mutants/%.patch $(SIM_RTL_FILES)
	$(patched_copy)

# The bench must fail the arriving row on a copy with one stage more before
# its prefix, and the line buffers on a copy with two more after the read.
alignment-selftest: $(ALIGNMENT_DIR)/selftest/row0_prefix_late/run.log $(ALIGNMENT_DIR)/selftest/line_slice_late/run.log
	@grep -h '^ALIGNMENT' $^
	@if grep -q '^BENCH FAIL [0-9]' $(word 1,$^) && \
	    grep -qE '^ALIGNMENT arriving row (left|right): .* largest latency [4-9] ' $(word 1,$^); then \
	    echo "alignment-selftest: PASS, the late arriving row failed its limit"; \
	else \
	    echo "alignment-selftest: FAIL, the late arriving row passed"; exit 1; \
	fi
	@if grep -q '^BENCH FAIL [0-9]' $(word 2,$^) && \
	    grep -qE '^ALIGNMENT line buffers (left|right): .* largest latency [5-9] ' $(word 2,$^); then \
	    echo "alignment-selftest: PASS, the late line buffers failed their limit"; \
	else \
	    echo "alignment-selftest: FAIL, the late line buffers passed"; exit 1; \
	fi

# core reset during a merge of end-of-frame records
reset-merge-sim: reset-merge-sim-rtl

# The bench must fail on a copy whose core reset leaves the store's count and
# newest entry, which decide the merge, as they were.
reset-merge-selftest: $(RESET_MERGE_DIR)/selftest/peak_out_merge_kept/run.log
	@grep -m4 '^BENCH FAIL' $<
	@if grep -q '^BENCH FAIL [0-9]* checks failed' $< && \
	    grep -qE '^BENCH FAIL .*(expected .*, got |unexpected record|after the core reset)' $<; then \
	    echo "reset-merge-selftest: PASS, records from before the reset were caught"; \
	else \
	    echo "reset-merge-selftest: FAIL, the kept merge state passed"; exit 1; \
	fi

# the project's checks of one part's layout, before its sign-off
PART_CHECKS := final scan-sim scan-sim-selftest bist-faults-sim bist-faults-selftest xcheck xcheck-selftest \
               equiv equiv-selftest handoff handoff-check handoff-check-selftest handoff-timing-check \
               handoff-timing-check-selftest alignment-sim alignment-selftest reset-merge-sim reset-merge-selftest
ifeq ($(PART),2l)
PART_CHECKS += merge-map
endif

.PHONY: part-checks part-signoff

part-checks: $(PART_CHECKS)

# Sign the part's layout off under each of its configurations, and check its
# power grid on each run.
part-signoff:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-full || status=1; \
	if [ "$(PART)" = 2l ]; then \
	    signoff run $(SIGNOFF_CONFIG_180) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-180 || status=1; \
	    $(MAKE) power-grid power-pictures power-grid-selftest POWER_SIGNOFF_DIR=$(BUILD)/signoff-180 \
	        POWER_DIR=$(BUILD)/power_grid_180 POWER_SELFTEST_DIR=$(BUILD)/power_grid_selftest_180 || status=1; \
	    $(MAKE) power-grid power-pictures POWER_SIGNOFF_DIR=$(BUILD)/signoff-full || status=1; \
	else \
	    $(MAKE) power-grid power-pictures power-grid-selftest POWER_SIGNOFF_DIR=$(BUILD)/signoff-full || status=1; \
	fi; \
	exit $$status

# Whole sign-off of both parts: each part's layout and checks first, then
# one sign-off run at a time, the two-lane block under both of its
# configurations and the one-lane derivative under its own.
signoff:
	$(MAKE) PART=2l part-checks
	$(MAKE) PART=1l part-checks
	@status=0; \
	$(MAKE) PART=2l part-signoff || status=1; \
	$(MAKE) PART=1l part-signoff || status=1; \
	exit $$status

# Layout picture of the README, scaled down from the latest layout's picture
LAYOUT_PICTURE ?= $(ROUTE_DIR)/$(DESIGN).png

readme-picture: $(LAYOUT_PICTURE)
	convert $< -resize 640x -strip -colors 64 doc/layout.png

# Layout picture of the derivative in the plan, made with PART=1l
plan-picture: $(LAYOUT_PICTURE)
	convert $< -resize 640x -strip -colors 64 doc/layout_1l.png
