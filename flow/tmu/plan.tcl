# Top plan shared by both levels

set top_column_width 39.96
set top_channel_width 10.8
set top_strip_height 7.56

# Outlines at eight threads
# Both were derived from the eight-thread engine netlist with its spare cells
# at 54% starting utilization and a 2:1 top (see the floorplan document).
set engine_die_width 94.608
set engine_die_height 204.12
set top_die_width 439.992
set top_die_height 219.24
