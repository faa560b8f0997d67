# Proofs of BIST controller mutants

MUTANT_PROOF_DIR = $(BUILD)/mutant-proof
MUTANT_PROOF_INPUTS = $(MUTANT_PROOF_DIR)/in
MUTANT_PROOF_THREADS := 4
MUTANT_PROOF_WRAPPER := tests/mutants/mbist_observed.sv
MUTANT_PROOF_LIBERTY = $(shell echo 'source flow/settings.tcl; puts $$corner_libs(slow)' | tclsh | xargs realpath)

.PHONY: mutant-proof mutant-proof-selftest
.PRECIOUS: $(MUTANT_PROOF_DIR)/src/%/rtl/mbist.sv

# Copy the controller and apply one patch of tests/mutants to the copy.
$(MUTANT_PROOF_DIR)/src/%/rtl/mbist.sv: tests/mutants/mbist_%.patch rtl/mbist.sv rtl/assabet_pkg.sv
	@rm -rf $(MUTANT_PROOF_DIR)/src/$* && mkdir -p $(@D)
	cp rtl/assabet_pkg.sv rtl/mbist.sv $(@D)/
	cd $(MUTANT_PROOF_DIR)/src/$* && patch -p1 --fuzz=0 < $(CURDIR)/$<

# reference of the original controller, masked and whole
$(MUTANT_PROOF_INPUTS)/original_masked.v: rtl/mbist.sv rtl/assabet_pkg.sv $(MUTANT_PROOF_WRAPPER) flow/settings.tcl
	@mkdir -p $(@D)
	gatesyn ref --top mbist_observed -G MASKED=1 $(addprefix --lib ,$(MUTANT_PROOF_LIBERTY)) \
	    --threads $(MUTANT_PROOF_THREADS) --findings $@.findings -o $@ \
	    rtl/assabet_pkg.sv rtl/mbist.sv $(MUTANT_PROOF_WRAPPER) > $@.log 2>&1 || { cat $@.log; exit 1; }

$(MUTANT_PROOF_INPUTS)/original_whole.v: rtl/mbist.sv rtl/assabet_pkg.sv $(MUTANT_PROOF_WRAPPER) flow/settings.tcl
	@mkdir -p $(@D)
	gatesyn ref --top mbist_observed -G MASKED=0 $(addprefix --lib ,$(MUTANT_PROOF_LIBERTY)) \
	    --threads $(MUTANT_PROOF_THREADS) --findings $@.findings -o $@ \
	    rtl/assabet_pkg.sv rtl/mbist.sv $(MUTANT_PROOF_WRAPPER) > $@.log 2>&1 || { cat $@.log; exit 1; }

# reference of a mutant, for the check of its own netlist
$(MUTANT_PROOF_INPUTS)/%_ref.v: $(MUTANT_PROOF_DIR)/src/%/rtl/mbist.sv $(MUTANT_PROOF_WRAPPER) flow/settings.tcl
	@mkdir -p $(@D)
	gatesyn ref --top mbist_observed -G MASKED=1 $(addprefix --lib ,$(MUTANT_PROOF_LIBERTY)) \
	    --threads $(MUTANT_PROOF_THREADS) --findings $@.findings -o $@ \
	    $(<D)/assabet_pkg.sv $< $(MUTANT_PROOF_WRAPPER) > $@.log 2>&1 || { cat $@.log; exit 1; }

# netlists of a mutant, masked and whole
$(MUTANT_PROOF_INPUTS)/%_masked.v: $(MUTANT_PROOF_DIR)/src/%/rtl/mbist.sv $(MUTANT_PROOF_WRAPPER) tools/mutant_proof.tcl flow/settings.tcl
	@mkdir -p $(@D)
	MUTANT_PROOF_THREADS=$(MUTANT_PROOF_THREADS) gatesyn tools/mutant_proof.tcl $@ 1 \
	    $(<D)/assabet_pkg.sv $< $(MUTANT_PROOF_WRAPPER) > $@.log 2>&1 || { tail -40 $@.log; exit 1; }

$(MUTANT_PROOF_INPUTS)/%_whole.v: $(MUTANT_PROOF_DIR)/src/%/rtl/mbist.sv $(MUTANT_PROOF_WRAPPER) tools/mutant_proof.tcl flow/settings.tcl
	@mkdir -p $(@D)
	MUTANT_PROOF_THREADS=$(MUTANT_PROOF_THREADS) gatesyn tools/mutant_proof.tcl $@ 0 \
	    $(<D)/assabet_pkg.sv $< $(MUTANT_PROOF_WRAPPER) > $@.log 2>&1 || { tail -40 $@.log; exit 1; }

# Fill in the job $(1) for the reference $(2) and the netlist $(3), run it in
# the real path of the proof folder, and fail unless eqcheck exits with $(4).
# The checker of the certificate runs beside the search and took six cores
# under threads: 4, so the job is held to four cores.
define run_mutant_proof
	@sed -e 's|@GOLDEN@|$(2)|g' -e 's|@CANDIDATE@|$(3)|' -e 's|@NAME@|$(1)|g' \
	    -e "s|@LIBERTY@|$$(printf "'%s', " $(MUTANT_PROOF_LIBERTY) | sed 's/, $$//')|" \
	    tools/mutant_proof.yaml > $(MUTANT_PROOF_DIR)/$(1).yaml
	@echo "$(1): eqcheck on $(2) and $(3)"
	@cd $$(realpath $(MUTANT_PROOF_DIR)) && rm -f $(1).json $(1).log $(1).vcd $(1).out && \
	start=$$(date +%s); \
	taskset -c 0-$$(( $(MUTANT_PROOF_THREADS) - 1 )) eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	grep -E 'Found difference for PO|Verdict:' $(1).out | sed 's/^.*\[eqcheck\] /  /'; \
	if [ -f $(1).json ]; then \
	    python3 -c 'import json, sys; [print("  witness of %d frames at %s" % (d["frames"], d["candidate"])) for d in json.load(open(sys.argv[1]))["comparison"]["differences"]]' $(1).json; \
	fi; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, expected $(4)"; \
	test "$$status" = $(4)
endef

# The mutant must match the original at every output that the rest of the
# design reads, from reset on. Its own netlist is proved first, so that the
# two proofs chain from RTL to RTL.
mutant-proof: $(MUTANT_PROOF_INPUTS)/original_masked.v $(MUTANT_PROOF_INPUTS)/background_clear_ref.v \
              $(MUTANT_PROOF_INPUTS)/background_clear_masked.v tools/mutant_proof.yaml
	$(call run_mutant_proof,background_clear-synthesis,background_clear_ref.v,background_clear_masked.v,0)
	$(call run_mutant_proof,background_clear,original_masked.v,background_clear_masked.v,0)
	@echo "mutant-proof: PASS, the background_clear mutant is equivalent at the observed outputs"

# The same job must refute a mutant that loads background with 1 in CLEAR,
# and the surviving mutant once the unread words of the bus are compared too.
mutant-proof-selftest: $(MUTANT_PROOF_INPUTS)/original_masked.v $(MUTANT_PROOF_INPUTS)/background_set_masked.v \
                       $(MUTANT_PROOF_INPUTS)/original_whole.v $(MUTANT_PROOF_INPUTS)/background_clear_whole.v \
                       tools/mutant_proof.yaml
	$(call run_mutant_proof,background_set,original_masked.v,background_set_masked.v,1)
	$(call run_mutant_proof,background_clear-whole,original_whole.v,background_clear_whole.v,1)
	@echo "mutant-proof-selftest: PASS, both differences were found"
