# Engine settings

set design tmu_engine
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set extra_lefs {}
set extra_libs {}

# Floorplan
# The outline stands in the shared plan. The stage stops when the
# netlist would start above the utilization below.
set core_margin 1.08
source [file join $flow_dir tmu plan.tcl]
set max_start_utilization 0.58
set site asap7sc7p5t

# Macro columns from the west core edge, each listed from the south
# Both columns face their pins east. The west register file is turned
# to R0, so its pins face the channel and not the back of its twin.
set macro_columns {
    {
        {{fakeram_256x128 MY}}
        {{fakeram_256x128 MY}}
    }
    {
        {{fakeram_256x64 MY}}
        {{fakeram7_256x34 MY}}
        {{fakeram7_256x32 MY}}
        {{fakeregfile_* R0} {fakeregfile_* MY}}
    }
}
set macro_channel 10.8
set macro_halo 1.08

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# M6 bands kept free for the top's buses, a third of the height,
# given as shares of the engine's height
set reserved_layer M6
set reserved_bands {{0.1111 0.2222} {0.4444 0.5556} {0.7778 0.8889}}
set reserved_share 0.3333

# Pins on the east edge (M4), each group centred in a band
set pin_layer_east M4
set pin_pitch_east 0.144
set east_pin_groups {
    {0.1667 {disp_*}}
    {0.5 {clk rst_n rel_*}}
    {0.8333 {evt_*}}
}

# Pins on the north edge (M5), from the west, over the logic
set pin_layer_north M5
set pin_pitch_north 0.432
set north_pin_start 48.0
set north_pins {scan_in* scan_en ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_out*}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 3.6
set m5_offset 0.3
set macro_m5_width 0.12
set macro_m5_spacing 0.42
set macro_m5_pitch 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {
    {0 clk} {1 clk} {2 clk} {3 clk} {4 ring_clk}
}
set scan_blocks {}
set sync_first_stage {u_[^/.]*sync[^/.]*[/.]first_stage}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* ICG*}
