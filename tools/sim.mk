# Simulation rules of the Assabet-NCC build

SIM_THREADS := 4
SIM_SEED := 1

# The part's defines (ASSABET_ONE_LANE at PART=1l) reach the RTL, a netlist
# and the bench alike, because each run compiles them in one command.
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES))
SIMULATOR = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
            --timescale 1ns/1ps -nospecify +define+FUNCTIONAL $(SIM_DEFINES)

# kit models of the cells and the SRAM macro
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_KIT_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# RTL in the order of the design description, if there is one
ifneq ($(wildcard design.json),)
SIM_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SIM_RTL_FILES = $(RTL_FILES)
endif

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_BENCH := $(SIM_KIT_MODELS) tb/assabet_tb_pkg.sv tb/xcheck_tb.sv --top xcheck_tb
SCAN_SIM_DIR = $(BUILD)/scan_sim
SCAN_BENCH := $(SIM_KIT_MODELS) tb/scan_shift_tb.sv --top scan_shift_tb
SCAN_NETLIST = $(FINAL_DIR)/$(DESIGN).v
SCAN_CUT_CHAIN := 5
ALIGNMENT_DIR = $(BUILD)/alignment
ALIGNMENT_BENCH := $(SIM_KIT_MODELS) tb/assabet_tb_pkg.sv tb/alignment_tb.sv --top alignment_tb
RESET_MERGE_DIR = $(BUILD)/reset_merge
RESET_MERGE_BENCH := $(SIM_KIT_MODELS) tb/assabet_tb_pkg.sv tb/reset_merge_tb.sv --top reset_merge_tb
BIST_FAULTS_DIR = $(BUILD)/bist_faults
BIST_FAULTS_BENCH := $(SIM_KIT_MODELS) tb/assabet_tb_pkg.sv tb/assabet_ncc_tb.sv --top assabet_ncc_tb \
                     +define+ASSABET_BIST_FAULTS +test=bist_faults +seed=10 +period_ns=6.25

# Run the simulator with its output shown and kept in $(2), and fail on its
# exit code, which is 1 after any $error or failed assertion.
define run_sim
	@mkdir -p $(dir $(2))
	@{ $(SIMULATOR) $(1); echo $$? > $(2).status; } 2>&1 | tee $(2)
	@test "$$(cat $(2).status)" = 0
endef

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-selftest scan-sim scan-sim-selftest bist-faults-sim bist-faults-selftest \
        alignment-sim-rtl alignment-sim-synth alignment-sim-final reset-merge-sim-rtl

# four-state reset check
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: $(SIM_RTL_FILES) tb/xcheck_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$(SIM_RTL_FILES) $(XCHECK_BENCH),$(XCHECK_DIR)/rtl.log)
	@grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/rtl.log

xcheck-synth: $(SYNTH_DIR)/$(DESIGN).v tb/xcheck_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$< $(XCHECK_BENCH),$(XCHECK_DIR)/synth.log)
	@grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/synth.log

# The same bench without a core reset must report FAIL.
xcheck-selftest: $(SIM_RTL_FILES) tb/xcheck_tb.sv tb/assabet_tb_pkg.sv
	@mkdir -p $(XCHECK_DIR)
	-$(SIMULATOR) $(SIM_RTL_FILES) $(XCHECK_BENCH) +no_core_reset > $(XCHECK_DIR)/selftest.log 2>&1
	@grep -E '^(xcheck|XCHECK)' $(XCHECK_DIR)/selftest.log
	@if grep -q '^XCHECK FAIL$$' $(XCHECK_DIR)/selftest.log; then \
	    echo "xcheck-selftest: PASS, the check failed without a core reset"; \
	else \
	    echo "xcheck-selftest: FAIL, the check passed without a core reset"; exit 1; \
	fi

# scan shift simulation of the stitched netlist
scan-sim: $(FINAL_DIR)/$(DESIGN).gds tb/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --lengths $(SCAN_SIM_DIR)/chains.txt
	$(call run_sim,$(SCAN_NETLIST) $(SCAN_BENCH) +chains=$(SCAN_SIM_DIR)/chains.txt,$(SCAN_SIM_DIR)/scan.log)
	@grep -q '^SCAN SHIFT PASS$$' $(SCAN_SIM_DIR)/scan.log

# A copy with one chain cut must fail the trace, and its shift with the
# lengths of the intact netlist must fail as well.
scan-sim-selftest: $(FINAL_DIR)/$(DESIGN).gds tb/scan_shift_tb.sv scripts/scan_chains.py
	@mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --lengths $(SCAN_SIM_DIR)/intact.txt \
	    --cut $(SCAN_CUT_CHAIN) --output $(SCAN_SIM_DIR)/cut.v
	@if python3 scripts/scan_chains.py $(SCAN_SIM_DIR)/cut.v; then \
	    echo "scan-sim-selftest: FAIL, the trace passed the cut chain"; exit 1; \
	fi
	-$(SIMULATOR) $(SCAN_SIM_DIR)/cut.v $(SCAN_BENCH) +chains=$(SCAN_SIM_DIR)/intact.txt \
	    > $(SCAN_SIM_DIR)/selftest.log 2>&1
	@grep -E '^(scan_shift|SCAN SHIFT)' $(SCAN_SIM_DIR)/selftest.log
	@if grep -q '^SCAN SHIFT FAIL$$' $(SCAN_SIM_DIR)/selftest.log; then \
	    echo "scan-sim-selftest: PASS, the trace and the shift both failed on chain $(SCAN_CUT_CHAIN) cut"; \
	else \
	    echo "scan-sim-selftest: FAIL, the shift passed the cut chain"; exit 1; \
	fi

# memory fault run of the testbench on the final netlist
bist-faults-sim: $(FINAL_DIR)/$(DESIGN).gds tb/assabet_ncc_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$(SCAN_NETLIST) $(BIST_FAULTS_BENCH),$(BIST_FAULTS_DIR)/final.log)
	@grep -q '^BENCH PASS' $(BIST_FAULTS_DIR)/final.log

# The same run with a wrong map bit expected for the first fault must fail.
bist-faults-selftest: $(FINAL_DIR)/$(DESIGN).gds tb/assabet_ncc_tb.sv tb/assabet_tb_pkg.sv
	@mkdir -p $(BIST_FAULTS_DIR)
	-$(SIMULATOR) $(SCAN_NETLIST) $(BIST_FAULTS_BENCH) +inject=5 > $(BIST_FAULTS_DIR)/selftest.log 2>&1
	@grep -m2 '^BENCH FAIL' $(BIST_FAULTS_DIR)/selftest.log
	@if grep -q '^BENCH FAIL' $(BIST_FAULTS_DIR)/selftest.log; then \
	    echo "bist-faults-selftest: PASS, the run failed with a wrong map bit expected"; \
	else \
	    echo "bist-faults-selftest: FAIL, the run passed with a wrong map bit expected"; exit 1; \
	fi

# column alignment latencies on the RTL and both netlists
alignment-sim-rtl: $(SIM_RTL_FILES) tb/alignment_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$(SIM_RTL_FILES) $(ALIGNMENT_BENCH),$(ALIGNMENT_DIR)/rtl.log)
	@grep -q '^BENCH PASS$$' $(ALIGNMENT_DIR)/rtl.log

alignment-sim-synth: $(SYNTH_DIR)/$(DESIGN).v tb/alignment_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$< $(ALIGNMENT_BENCH) +define+ALIGNMENT_NETLIST,$(ALIGNMENT_DIR)/synth.log)
	@grep -q '^BENCH PASS$$' $(ALIGNMENT_DIR)/synth.log

alignment-sim-final: $(FINAL_DIR)/$(DESIGN).gds tb/alignment_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$(FINAL_DIR)/$(DESIGN).v $(ALIGNMENT_BENCH) +define+ALIGNMENT_NETLIST,$(ALIGNMENT_DIR)/final.log)
	@grep -q '^BENCH PASS$$' $(ALIGNMENT_DIR)/final.log

# core reset during a merge of end-of-frame records, on the RTL
reset-merge-sim-rtl: $(SIM_RTL_FILES) tb/reset_merge_tb.sv tb/assabet_tb_pkg.sv
	$(call run_sim,$(SIM_RTL_FILES) $(RESET_MERGE_BENCH),$(RESET_MERGE_DIR)/rtl.log)
	@grep -q '^BENCH PASS$$' $(RESET_MERGE_DIR)/rtl.log

# The benches on a patched copy of the RTL, for the self-tests of verify.mk,
# which judge the log. The run is expected to fail, so its exit code is ignored.
$(ALIGNMENT_DIR)/selftest/%/run.log: $(ALIGNMENT_DIR)/selftest/%/patched tb/alignment_tb.sv tb/assabet_tb_pkg.sv FORCE
	-$(SIMULATOR) $(addprefix $(@D)/,$(SIM_RTL_FILES)) $(ALIGNMENT_BENCH) > $@ 2>&1

$(RESET_MERGE_DIR)/selftest/%/run.log: $(RESET_MERGE_DIR)/selftest/%/patched tb/reset_merge_tb.sv tb/assabet_tb_pkg.sv FORCE
	-$(SIMULATOR) $(addprefix $(@D)/,$(SIM_RTL_FILES)) $(RESET_MERGE_BENCH) > $@ 2>&1
