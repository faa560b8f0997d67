# Equivalence rules of the Assabet-NCC build

EQUIV := eqcheck
EQUIV_DIR = $(BUILD)/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_NETLIST = $(FINAL_DIR)/$(DESIGN).v
EQUIV_SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
EQUIV_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# The scan chains take over these outputs after synthesis and the RTL ties
# them low, so they are taken off both sides.
EQUIV_REMOVED_PORTS := scan_out

# Slow corner Liberty of the cells and the SRAM, as synthesis reads them. The
# checker refuses paths through a symbolic link, so each path is resolved.
EQUIV_LIBERTY = $(shell echo 'source flow/settings.tcl; puts $$corner_libs(slow)' | tclsh | xargs realpath)

.PHONY: equiv equiv-selftest

# Synthesis stages. The flow's synthesis runs again with its stages written
# out, and its netlist should come out the same as the flow's. If it does not,
# the stages describe another run and guide the search less well. They are
# never taken on trust, so the proof holds either way.
$(EQUIV_INPUTS)/stages/hints.lec: $(RTL_FILES) $(SDC_FILE) flow/settings.tcl tools/synth.tcl tools/equiv_synth.tcl
	@rm -rf $(EQUIV_INPUTS)/stages $(EQUIV_INPUTS)/synth
	@mkdir -p $(EQUIV_INPUTS)/synth
	SYNTH_DIR=$(EQUIV_INPUTS)/synth EQUIV_STAGES=$(EQUIV_INPUTS)/stages \
	    gatesyn tools/equiv_synth.tcl > $(EQUIV_INPUTS)/synth/synth.log 2>&1 \
	    || { tail -40 $(EQUIV_INPUTS)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_INPUTS)/synth/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v; then \
	    echo "equiv: stages written, the netlist matches $(SYNTH_DIR)/$(DESIGN).v"; \
	else \
	    echo "equiv: stages written, but the netlist differs from $(SYNTH_DIR)/$(DESIGN).v"; \
	fi

# reference
$(EQUIV_INPUTS)/ref.v: $(EQUIV_RTL_FILES) $(DESIGN_FILE) flow/settings.tcl
	@mkdir -p $(EQUIV_INPUTS)
	gatesyn ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    --threads $(THREADS) --findings $@.findings -o $@ $(EQUIV_RTL_FILES) > $(EQUIV_INPUTS)/ref.log 2>&1 \
	    || { cat $(EQUIV_INPUTS)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $@.findings || true

# netlist copies
$(EQUIV_INPUTS)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).gds $(EQUIV_NETLIST) scripts/edit_netlist.py
	@mkdir -p $(EQUIV_INPUTS)
	python3 scripts/edit_netlist.py $(EQUIV_NETLIST) $@ $(addprefix --remove-output ,$(EQUIV_REMOVED_PORTS))

$(EQUIV_INPUTS)/synth.v: $(EQUIV_SYNTH_NETLIST) scripts/edit_netlist.py
	@mkdir -p $(EQUIV_INPUTS)
	python3 scripts/edit_netlist.py $(EQUIV_SYNTH_NETLIST) $@ $(addprefix --remove-output ,$(EQUIV_REMOVED_PORTS))

# The changed gate drives a ring output register, so that the fault shows at
# a port within a few ticks. A fault before a divider register deep in the
# datapath ended with no answer after 730 s, as no short run reaches it.
EQUIV_MUTANT_FLOP := u_ring_node.ring_out_data

$(EQUIV_INPUTS)/mutant.v: $(FINAL_DIR)/$(DESIGN).gds $(EQUIV_NETLIST) scripts/edit_netlist.py
	@mkdir -p $(EQUIV_INPUTS)
	python3 scripts/edit_netlist.py $(EQUIV_NETLIST) $@ $(addprefix --remove-output ,$(EQUIV_REMOVED_PORTS)) \
	    --mutate $(EQUIV_MUTANT_FLOP)

$(EQUIV_INPUTS)/synth_mutant.v: $(EQUIV_SYNTH_NETLIST) scripts/edit_netlist.py
	@mkdir -p $(EQUIV_INPUTS)
	python3 scripts/edit_netlist.py $(EQUIV_SYNTH_NETLIST) $@ $(addprefix --remove-output ,$(EQUIV_REMOVED_PORTS)) \
	    --mutate $(EQUIV_MUTANT_FLOP)

# A wrong merge moves the loads of one ring output register to its
# neighbour, as if synthesis had joined two registers that differ.
EQUIV_MERGE_DROPPED := u_ring_node.ring_out_data[3]
EQUIV_MERGE_KEPT := u_ring_node.ring_out_data[2]

$(EQUIV_INPUTS)/merged.v: $(FINAL_DIR)/$(DESIGN).gds $(EQUIV_NETLIST) scripts/edit_netlist.py
	@mkdir -p $(EQUIV_INPUTS)
	python3 scripts/edit_netlist.py $(EQUIV_NETLIST) $@ $(addprefix --remove-output ,$(EQUIV_REMOVED_PORTS)) \
	    --merge '$(EQUIV_MERGE_DROPPED)' '$(EQUIV_MERGE_KEPT)'

# Write the job $(1) for the netlist $(2) of the inputs folder against the
# golden $(3) with the hints $(4), and run it in the real path of the
# equivalence folder with the exit code kept in $(1).status.
define run_equiv
	@sed -e 's|@NETLIST@|$(2)|' -e 's|@GOLDEN@|$(3)|' -e 's|@HINTS@|$(4)|' -e 's|@NAME@|$(1)|' \
	    -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//')|" \
	    tools/equiv.yaml > $(EQUIV_DIR)/$(1).yaml
	@cd $$(realpath $(EQUIV_DIR)) && rm -f $(1).status $(1).json $(1).log && \
	{ start=$$(date +%s); $(EQUIV) --config $(1).yaml; echo $$? > $(1).status; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; } 2>&1 | tee $(1).out
endef

# The proof runs in two steps, the synthesized netlist against the RTL with
# the synthesis stages as hints, and the final netlist against the
# synthesized one, whose registers the layout keeps. Each step claims that
# every power-up state of its candidate acts as a state of its golden, so
# the two together claim it of the final netlist against the RTL. A single
# search from the RTL to the final netlist ran out of its 900 s on the
# datapath registers, whose cones the layout's repairs had remapped.
equiv: $(EQUIV_INPUTS)/$(DESIGN).v $(EQUIV_INPUTS)/synth.v $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages/hints.lec tools/equiv.yaml
	$(call run_equiv,equiv-synth,synth.v,ref.v,in/stages)
	@if [ "$$(cat $(EQUIV_DIR)/equiv-synth.status)" != 0 ]; then \
	    echo "equiv: FAIL, exit code $$(cat $(EQUIV_DIR)/equiv-synth.status) of the synthesized netlist, see $(EQUIV_DIR)/equiv-synth.out"; exit 1; \
	fi
	$(call run_equiv,equiv,$(DESIGN).v,synth.v,)
	@if [ "$$(cat $(EQUIV_DIR)/equiv.status)" = 0 ]; then \
	    echo "equiv: PASS, $(EQUIV_SYNTH_NETLIST) is equivalent to the RTL and $(EQUIV_NETLIST) to it"; \
	else \
	    echo "equiv: FAIL, exit code $$(cat $(EQUIV_DIR)/equiv.status) of the final netlist, see $(EQUIV_DIR)/equiv.out"; exit 1; \
	fi

# Each step must find a difference: the RTL step in a copy of the
# synthesized netlist with one gate changed, and the layout step in a copy
# of the final netlist with one gate changed and in one with two registers
# wrongly merged. Only exit code 1 counts, because 2 (no answer) and above
# show nothing about the check.
define expect_difference
	@status=$$(cat $(EQUIV_DIR)/$(1).status); \
	if [ "$$status" = 1 ]; then \
	    echo "equiv-selftest: $(2) was found"; \
	elif [ "$$status" = 0 ]; then \
	    echo "equiv-selftest: FAIL, $(2) passed"; exit 1; \
	else \
	    echo "equiv-selftest: FAIL, exit code $$status and no difference, see $(EQUIV_DIR)/$(1).out"; exit 1; \
	fi
endef

equiv-selftest: $(EQUIV_INPUTS)/mutant.v $(EQUIV_INPUTS)/merged.v $(EQUIV_INPUTS)/synth_mutant.v $(EQUIV_INPUTS)/synth.v \
                $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages/hints.lec tools/equiv.yaml
	$(call run_equiv,equiv-selftest-synth,synth_mutant.v,ref.v,in/stages)
	$(call expect_difference,equiv-selftest-synth,the changed gate of the synthesized netlist)
	$(call run_equiv,equiv-selftest,mutant.v,synth.v,)
	$(call expect_difference,equiv-selftest,the changed gate of the final netlist)
	$(call run_equiv,equiv-selftest-merge,merged.v,synth.v,)
	$(call expect_difference,equiv-selftest-merge,the wrong merge of the final netlist)
	@echo "equiv-selftest: PASS, every changed copy was found"
