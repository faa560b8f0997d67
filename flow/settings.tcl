# Assabet-NCC flow settings

# kit
# The cell views are the flow platform's, which sign-off reads too; the SRAM
# views come from the kit.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $sram_dir/lef/$sram_master.lef
set corners {slow fast}
set corner_libs(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
# Outline of release 3.0 (plan, section "Release 3.0"). The placed standard
# cells of the frozen RTL, spares included, cover 1,916,899 um2 at release
# 2.0's outline; at 66% of the core area outside the macros they need
# 2,904,392 um2, and the 20 macros take 1,925,333 um2, so the core is
# 4,829,725 um2. The core keeps release 2.0's width, so that the straps, the
# macro columns and the taps keep their x positions, and takes the area in
# its height (aspect 0.757). At a width of 4:3 the straps' via stacks under
# the north bar came out a single cut wide.
set core_area_um2 4829725
set core_aspect 0.75
set core_width_um 2526.72
set site CoreSite
set site_width 0.48
set row_height 3.78
# The die adds only a pin margin to the core, since the supply bars lie over
# the core's north and south macro rows.
set side_space 13.9
set north_margin 7.5
set south_margin 7.5
set target_utilization 0.66

# routing layers and tracks
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustment 0.3

# macros
set macro_halo 10.0
# Beside a macro's west and east edges the nets between the bands above and
# below it run past in the halo. At 10 um the global route kept one gcell
# over its Metal2 tracks beside CS3 in every trial, and at 14 um none
# (run record "Release 3.0 layout").
set macro_side_halo 14.0
set channel_height 180.0
set back_gap 10.0
set macro_edge_margin 5.0
set column_edge_gap 10.08
# The band carries the scores from the south end to the middle of column C,
# so it is given the same share of the width as the spine.
set spine_width 180.0
set band_width 180.0
set macro_role_regex {(lb|cs|sr)\\?\[(\d+)\\?\]}
# Macros of each column from north to south. A pair is written {upper lower},
# the upper macro at R0 and the lower one mirrored (MX), so that both face
# their pins into the channel between them. A single macro faces south, or
# north below a gap. LB15 and CS3 stand below the gaps of their columns, and
# CS3 a space above SR1, level with the channel of LB13 and LB14, so that the
# stacks of columns B and C overlap as little as possible across the band.
set column_a {{lb8 lb7} {lb6 lb5} gap {lb4 lb3} {lb2 lb1}}
set column_b {{lb9 lb10} {lb11 lb12} {lb13 lb14} gap lb15}
set column_c {{cs1 cs2} gap cs3 space {sr1 sr2}}
set stack_space 230.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# scan
set scan_chains 16
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# first stage of every sync_2ff and reset_sync, kept off the chains
set sync_first_stage_net {*.first_stage}
set scan_port_gate sg13g2_and2_1
set scan_output_buffer sg13g2_buf_2
# rows and strips in which the stitch sweeps each area
set scan_band 60.0

# power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 75.6
set strap_tm1_width 10.0
# At 106 um a rail between two stacks of its net carried up to 156% of
# the allowed Metal1 current beside the dividers (run record "Sign-off 3").
set strap_tm1_pitch 53.0
# A full-width stack under a 10 um strap takes every Metal2 and Metal4 track
# below it at each rail, and global routing overflowed there. Four cuts carry
# the worst stack's current with room to spare (run records "Floorplan 3"
# and "Sign-off 3").
set stack_columns 4
set stub_band_height 5.0
# The generator leaves out every via stack on a rail when the macro grid's
# halo comes within 0.46 um of the rail's centre. The macro tops lie 10.45 um
# below the first rail above them, so the north halo is held 1 um short.
set macro_grid_halo_north 9.0
# VDD bands at 20 and 110 um from a macro's lower edge meet VDD! or VDDARRAY!
# in either orientation; one VSS band across the middle
set vdd_band_offset 20.0
set vdd_band_pitch 90.0
set vss_band_offset 66.0
set north_bar_width 44.0
set south_bar_width 60.0
set bar_spacing 4.0
set edge_clearance 1.0
set pad_height 8.0
# The kit wants a slit in TopMetal1 wider than 30 um, so each bar is drawn as
# parallel fingers no wider than bar_finger_max, with bar_slit between them,
# joined by bridges midway between the straps and under each tap.
set bar_finger_max 29.0
set bar_slit 3.0
set bar_bridge_width 10.0
# pieces closer than this are joined (TopMetal1 spacing is 1.64 um)
set bar_bridge_merge 2.0
set underpass_total 1000.0
set underpass_slot_width 8.0
set underpass_slot_gap 2.0
# Each south tap carries a quarter of its net, about 120 mA at 1.25 times the
# workload power, which needs a landing of at least 11.5 um.
set tap_width 16.0
set north_taps {0.1666667 0.5 0.8333333}
set south_taps {0.25 0.75}
# outer net at each edge; the other net's bar lies inside it
set north_outer_net VDD
set south_outer_net VSS

# placement
set place_density 0.70
# Flops without a reset take a tie cell at their reset pin, and the
# library's fanout limit is 8.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8
# Spare cells for metal-only changes, one group of this content for about
# every 1,200 placed cells (plan, section "Spare cells"). Revision 2.1 ran
# short of buffers, so each group holds two, and one group stands at the
# ring node's address decode, whose nets reach far (plan, section "Release
# 3.0").
set spare_group {
    sg13g2_xnor2_1 6 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 2
    sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 1
}
set spare_groups 81
set spare_anchors {u_ring_node.address*}
set spare_tile 150.0
# every area of this side with at least spare_least_logic cells holds a
# group
set spare_reach_tile 300.0
set spare_least_logic 100
set spare_tie sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
# sites left free between the cells of a group, which stand in the densest
# logic of their tile
set spare_gap 4
set spare_clock core_clk
# hold the pixel port's registers beside their pins (flow/port_flops.tcl)
set pixel_port_flops 1
# side of the placement blockages at the macros' channel corners, beyond the
# halo, in um
set corner_blockage_size 20.0
# Placement, the tree and routing repair setup to 0.05 ns. At 0 the hold
# cells of the route stage left the peak port's paths 0.07 ns short at the
# ECO (run record "Release 3.0 layout").
set setup_margin 0.05
# The repairs' ceiling counts the macros' halos and the tap cells as taken, so
# at the outline's 66% of the free core the placed design reads about 78%;
# the ceiling leaves the repairs room above that.
set max_utilization 85

# clock tree
# Leaves and every tree net keep within the library's fanout limit of 8. The
# tree builder spaces its buffers by itself: a buffer distance of 160 um
# made the tree 40 levels deep, against 12 without one.
set max_fanout 8
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
# The tree builder sizes each tree cell by its load. With buf_2 allowed, the
# lightly loaded tree nets take smaller cells, and the tree of release 2.0's
# layout came out with 128 fewer cells and 147 fewer buf_8: 3,170 um2 and
# 1.4 mW less in the tree, and 299 fewer hold cells (run record "Recovery 2").
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_buffer sg13g2_buf_8
# Each macro's clock leads its capture flops by 0.90 to 1.20 ns, and by no
# less than 0.70 ns where the tree has no free branch high enough (the score
# rows' macros sit behind their clock gate). The read path's clock to output
# takes 5.3 to 5.6 ns at the slow corner, so at 5.555 ns it needs more than
# 0.55 ns (plan, section "Release 3.0"). The macros hold write data 0.96 to
# 1.03 ns after their clock, and the lead takes that off the paths into
# them. The buffer, a repeater beside the macro where the tap is more than
# macro_clock_repeat_distance away, and their wires take about
# macro_clock_delay.
set macro_clock_lead 0.90
set macro_clock_lead_range 0.30
set macro_clock_least_lead 0.70
set macro_clock_delay 0.65
set macro_clock_repeat_distance 250.0
# The SRAM inputs hold data for up to 1.03 ns after their clock at the slow
# corner, and estimated wires read that hold too well.
set hold_margin 0.1

# routing
# Only Metal2 keeps a reserve for the cell pins. The upper layers carry no
# pins, and the channel mouths beside the spine need their tracks. With
# reserves of 25, 15, 10 and 10% the release 2.0 layouts kept 1 to 10 gcell
# edges over the reserve, each with free tracks, at the pin margins and the
# macros' edges, in another place in each trial. The last of them stood on
# Metal4 in the strip east of SR1, which no cell pin reaches.
set route_layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.0 Metal5 0.05}
set congestion_iterations 100
# Routing and the ECO bound the slew of every net well under the library's
# limits. Release 1.1 had no such bound, and a weak gate drove the
# normalizer's mean term across the band at 1.22 ns at the slow corner.
# Bound at the ECO alone, the repair's buffers left 5 tracks of overflow.
set max_signal_slew 1.0
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules
# Capacitance of the extraction at each corner, against nominal: maximum RC
# at the slow corner and minimum at the fast one, 12% either way, as the
# specification's corners time them (resistance stays nominal).
set corner_capacitance {slow 1.12 fast 0.88}

# ECO
# Setup margin of the ECO. Since extraction counts the LEF's cut resistance
# the flow reads 0.04 to 0.05 ns less slack than sign-off (release runs B, C
# and D), so a margin of 0.05 ns leaves about 0.1 ns at sign-off. At 0.15 ns
# the repair bought 2,500 buffers for paths that sign-off passes anyway.
set eco_setup_margin 0.05
# The ECO repairs hold on extracted wires, whose hold the flow read within
# 1 ps of sign-off in release runs C and D, so it keeps a smaller margin
# than the stages before it.
set eco_hold_margin 0.05

# one-lane derivative
if {[info exists ::env(PART)] && $::env(PART) eq "1l"} {
    source flow/settings_1l.tcl
}
