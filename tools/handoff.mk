# Hand-off views written by the layout tool

# LEF abstract
$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_DIR)/$(DESIGN).gds flow/handoff_lef.tcl
	@mkdir -p $(@D)
	$(LAYOUT) -log $(HANDOFF_DIR)/lef.log flow/handoff_lef.tcl

# netlists with and without the physical cells
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v &: $(FINAL_DIR)/$(DESIGN).gds flow/handoff_netlist.tcl
	@mkdir -p $(@D)
	$(LAYOUT) -log $(HANDOFF_DIR)/netlist.log flow/handoff_netlist.tcl

# parasitics at each corner
$(HANDOFF_SPEF) &: $(FINAL_DIR)/$(DESIGN).gds flow/handoff_spef.tcl flow/open.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(LAYOUT) -log $(HANDOFF_DIR)/spef.log flow/handoff_spef.tcl
