# Floorplan of assabet_ncc

source flow/open.tcl
set out $::env(FLOORPLAN_DIR)

read_verilog $::env(SYNTH_DIR)/$design.v
link_design $design
load_constraints

# size the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists core_width_um]} {
    set core_width $core_width_um
} else {
    set core_width [expr {sqrt($core_area_um2 / $core_aspect)}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
}
set core_height [expr {round($core_area_um2 / $core_width / (2 * $row_height)) * 2 * $row_height}]
set core_x [expr {round($side_space / $site_width) * $site_width}]
set core_y [expr {round($south_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_y + $core_height + round($north_margin / $row_height) * $row_height}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

source flow/macros.tcl
source flow/pins.tcl

# Swap in the scan flops before the power grid, which the swap cannot follow.
source flow/scan_swap.tcl

source flow/pdn.tcl
source flow/edge_bars.tcl

save_stage $out
report_design_area
