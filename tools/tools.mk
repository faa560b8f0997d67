# Tool rules of the Assabet-NCC build

SYNTHESIS := gatesyn
LAYOUT := laypnr -no_splash -threads $(THREADS) -exit

# synthesis
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# floorplan, macros, pins, scan flops and power grid
$(FLOORPLAN_DIR)/$(DESIGN).odb $(FLOORPLAN_DIR)/$(DESIGN).def &: $(FLOORPLAN_DIR)/inputs.sha
	$(LAYOUT) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl

# placement with timing repair and scan stitching
$(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).def &: $(PLACE_DIR)/inputs.sha
	$(LAYOUT) -log $(PLACE_DIR)/place.log flow/place.tcl
