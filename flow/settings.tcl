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
# The core is sized so that the placed cells fill 66% of the area outside the
# macros, from the synthesized area; provisional until RTL freeze.
set core_area_um2 4.95e6
set core_aspect 0.75
set site CoreSite
set site_width 0.48
set row_height 3.78
set side_space 10.0
set north_band 90.0
set south_band 140.0
set target_utilization 0.66

# routing layers and tracks
set signal_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustment 0.3

# macros
set macro_halo 10.0
set channel_height 180.0
set back_gap 10.0
set macro_edge_margin 15.0
set column_edge_gap 10.08
set spine_width 200.0
set band_width 160.0
set macro_role_regex {(lb|cs|sr)\\?\[(\d+)\\?\]}
# Macros of each column from north to south. A pair is written {upper lower},
# the upper macro at R0 and the lower one mirrored (MX), so that both face
# their pins into the channel between them. A single macro faces south.
set column_a {{lb8 lb7} {lb6 lb5} gap {lb4 lb3} {lb2 lb1}}
set column_b {{lb9 lb10} {lb11 lb12} {lb13 lb14} lb15}
set column_c {{cs1 cs2} cs3 gap {sr1 sr2}}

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
set scan_output_buffer sg13g2_buf_2

# power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 75.6
set strap_tm1_width 10.0
set strap_tm1_pitch 106.0
set stub_band_height 5.0
# VDD bands at 20 and 110 um from a macro's lower edge meet VDD! or VDDARRAY!
# in either orientation; one VSS band across the middle
set vdd_band_offset 20.0
set vdd_band_pitch 90.0
set vss_band_offset 66.0
set north_bar_width 36.0
set south_bar_width 60.0
set bar_spacing 4.0
set underpass_total 1000.0
set underpass_slot_width 8.0
set underpass_slot_gap 2.0
set tap_width 12.0
set north_taps {0.1666667 0.5 0.8333333}
set south_taps {0.25 0.75}
# outer net at each edge; the other net's bar lies inside it
set north_outer_net VDD
set south_outer_net VSS

# placement
set place_density 0.70
set setup_margin 0.0
set max_utilization 80
