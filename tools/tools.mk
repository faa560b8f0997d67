# Tool rules of the Assabet-NCC build

SYNTHESIS := gatesyn
LAYOUT := laypnr -no_splash -threads $(THREADS) -exit

# settings of the layout tool's own, sourced after each read of the constraints
export LAYOUT_HOOK := tools/layout_hook.tcl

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

# clock trees and the repairs after them
$(CTS_DIR)/$(DESIGN).odb $(CTS_DIR)/$(DESIGN).def &: $(CTS_DIR)/inputs.sha
	$(LAYOUT) -log $(CTS_DIR)/cts.log flow/cts.tcl

# global and detailed routing, antennas and fill
$(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/$(DESIGN).def &: $(ROUTE_DIR)/inputs.sha
	$(LAYOUT) -log $(ROUTE_DIR)/route.log flow/route.tcl
	STAGE_DIR=$(ROUTE_DIR) $(LAYOUT) -log $(ROUTE_DIR)/timing.log flow/timing.tcl

# incremental repair of the routed design, in function mode and then in shift
$(ECO_DIR)/$(DESIGN).odb $(ECO_DIR)/$(DESIGN).def &: $(ECO_DIR)/inputs.sha
	$(LAYOUT) -log $(ECO_DIR)/eco.log flow/eco.tcl
	SDC_MODE=shift $(LAYOUT) -log $(ECO_DIR)/eco_shift.log flow/eco.tcl
	STAGE_DIR=$(ECO_DIR) $(LAYOUT) -log $(ECO_DIR)/timing.log flow/timing.tcl
