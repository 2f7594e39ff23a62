# Top settings

source [file join $flow_dir tmu plan.tcl]
set design tmu
set macro_masters {fakeregfile_128x64}
set engine_views $::env(ENGINE_VIEWS)
set extra_lefs [list $engine_views/tmu_engine.lef]
set extra_libs [list $engine_views/tmu_engine_%corner%.lib]

# Floorplan
set site asap7sc7p5t
set macro_halo 1.08

# Engines from the west, each with its orientation
# E2 and E3 are mirrored so that their request edge faces the column.
set engines {{u_engine0 R0} {u_engine1 R0} {u_engine2 MY} {u_engine3 MY}}

# Register file pairs in the column, stacked around mid-height
# The wait buffer sits on the west side with its pins facing east, the
# event queue on the east side with its pins facing west.
set column_macros {
    {*wait* west MY}
    {*event_queue* east R0}
}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Pins, centred on the engines' M6 bands or on the column
set pin_groups {
    {west M6 0.5 0.128 {hdr_*}}
    {east M6 0.1667 0.128 {post_*}}
    {east M6 0.8333 0.128 {evt_*}}
    {north M5 column 0.432 {ring_in_* ring_out_*}}
    {south M5 column 0.432 {clk ring_clk rst_n ring_rst_n scan_*}}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.7
set m8_width 1.8
set m8_spacing 1.2
set m8_pitch 6.0
set m8_offset 5.4
set m9_width 1.8
set m9_spacing 1.2
set m9_pitch 6.0
set m9_offset 5.4
set macro_m5_width 0.12
set macro_m5_spacing 0.42
set macro_m5_pitch 1.08
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan, with the engines' chains behind the top's own segment
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {
    {0 clk} {1 clk} {2 clk} {3 clk} {4 ring_clk}
}
set scan_blocks {u_engine0 u_engine1 u_engine2 u_engine3}
set sync_first_stage {u_[^/.]*sync[^/.]*[/.]first_stage}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* ICG*}
