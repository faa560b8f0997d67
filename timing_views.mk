# Timing views of Assabet-NCC for chip integration

# Each part sets its own folders, so that the other part's make, which
# exports them, cannot point a sub-make at its views.
HANDOFF_DIR := $(BUILD)/handoff
PYTHON ?= python3
TIMING_VIEWS_DIR := $(BUILD)/timing_views
TIMING_VIEWS_THREADS := 4
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
# The two-lane block is handed over at 180 MHz and at 160 MHz, the one-lane
# derivative at 160 MHz only.
ifeq ($(PART),1l)
VIEW_PERIOD := 6.25
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
else
VIEW_PERIOD := 5.555
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc $(HANDOFF_DIR)/$(DESIGN)_160_$(mode).sdc)
endif
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(TIMING_VIEWS_DIR)/parasitics/$(DESIGN)_$(corner).spef)
MODEL_SDC := $(TIMING_VIEWS_DIR)/model_func.sdc
TIMING_VIEW_SCRIPTS := flow/settings.tcl flow/open.tcl flow/timing_model_settings.tcl flow/timing_model_open.tcl
INTEGRATION_SDC := tclsh scripts/integration_sdc.tcl --constraints $(SDC_FILE)
CHECK_LIBERTY := $(PYTHON) scripts/check_liberty.py
TIMING_CHECK_DIR := $(TIMING_VIEWS_DIR)/check
TIMING_SELFTEST_DIR := $(TIMING_VIEWS_DIR)/check_selftest

export TIMING_VIEWS_DIR

.PHONY: handoff-timing handoff-timing-check handoff-timing-check-selftest handoff-timing-views

handoff-timing: $(VIEW_LIBS) $(VIEW_SDCS)

# Sign-off compares the committed timing views with fresh ones.
part-checks: $(VIEW_LIBS) $(VIEW_SDCS)

# write the model's constraints, function mode without drivers or budgets
$(MODEL_SDC): $(SDC_FILE) scripts/integration_sdc.tcl
	@mkdir -p $(@D)
	$(INTEGRATION_SDC) --mode func --model --out $@

# Write each mode's integration constraints with every corner's arrivals,
# at the part's own period and, for the two-lane block, also with the core
# period of the 160 MHz limits.
define integration_sdc_rule
$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc: $(foreach corner,$(VIEW_CORNERS),$(TIMING_VIEWS_DIR)/arrivals/$(1)_$(corner).tsv) \
                                   $(SDC_FILE) scripts/integration_sdc.tcl
	@mkdir -p $$(@D)
	CORE_PERIOD=$(VIEW_PERIOD) $(INTEGRATION_SDC) --mode $(1) $$(addprefix --arrivals ,$$(filter %.tsv,$$^)) --out $$@

$(HANDOFF_DIR)/$(DESIGN)_160_$(1).sdc: $(foreach corner,$(VIEW_CORNERS),$(TIMING_VIEWS_DIR)/arrivals/$(1)_$(corner).tsv) \
                                       $(SDC_FILE) scripts/integration_sdc.tcl
	@mkdir -p $$(@D)
	CORE_PERIOD=6.25 $(INTEGRATION_SDC) --mode $(1) $$(addprefix --arrivals ,$$(filter %.tsv,$$^)) --out $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call integration_sdc_rule,$(mode))))

include tools/timing_views.mk

# Compare the model's arcs with the flat timing of the same ports, at every
# corner.
handoff-timing-check: $(VIEW_LIBS) $(foreach corner,$(VIEW_CORNERS),$(TIMING_CHECK_DIR)/flat_$(corner).tsv)
	$(CHECK_LIBERTY) $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib \
	    $(TIMING_CHECK_DIR)/flat_$(corner).tsv)

# The check must pass on the slow model and fail on a copy of it with one
# setup arc made 50 ps shorter, and name that arc.
handoff-timing-check-selftest: $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(TIMING_CHECK_DIR)/flat_slow.tsv
	@rm -rf $(TIMING_SELFTEST_DIR)
	@mkdir -p $(TIMING_SELFTEST_DIR)
	@$(CHECK_LIBERTY) --corner slow $^ > $(TIMING_SELFTEST_DIR)/clean.log || \
	    { cat $(TIMING_SELFTEST_DIR)/clean.log; echo "handoff-timing-check-selftest: FAIL, the model itself fails"; exit 1; }
	$(CHECK_LIBERTY) --spoil $< $(TIMING_SELFTEST_DIR)/$(DESIGN)_slow.lib | tee $(TIMING_SELFTEST_DIR)/spoil.log
	@arc="$$(sed -n 's/^spoiled //p' $(TIMING_SELFTEST_DIR)/spoil.log)"; \
	if [ -z "$$arc" ]; then \
	    echo "handoff-timing-check-selftest: FAIL, no arc was spoiled"; exit 1; \
	elif $(CHECK_LIBERTY) --corner slow $(TIMING_SELFTEST_DIR)/$(DESIGN)_slow.lib $(TIMING_CHECK_DIR)/flat_slow.tsv \
	        > $(TIMING_SELFTEST_DIR)/check.log 2>&1; then \
	    cat $(TIMING_SELFTEST_DIR)/check.log; \
	    echo "handoff-timing-check-selftest: FAIL, the spoiled arc passed"; exit 1; \
	elif grep -F "FAIL  $$arc:" $(TIMING_SELFTEST_DIR)/check.log; then \
	    echo "handoff-timing-check-selftest: PASS, the spoiled arc was found"; \
	else \
	    cat $(TIMING_SELFTEST_DIR)/check.log; \
	    echo "handoff-timing-check-selftest: FAIL, the check failed without naming the spoiled arc"; exit 1; \
	fi

# copy the views just built into the committed folder
handoff-timing-views: handoff-timing
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS_DIR)/
