# Top plan shared by both levels

set top_column_width 39.96
set top_channel_width 10.8
set top_strip_height 7.56

# Outlines fixed at RTL freeze
# Both were derived from the engine netlist at 54% starting utilization
# and a 2:1 top (see the floorplan document). They no longer follow the
# netlist, so a later change needs a reason from a report.
set engine_die_width 90.288
set engine_die_height 195.48
set top_die_width 422.712
set top_die_height 210.6
