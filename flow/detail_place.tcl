# Detailed placement and placed timing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/settings.tcl

open_stage 5_scan_stitch ss
read_constraints
set_wire_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Buffer the inputs that buffer_ports skipped
buffer_remaining_inputs $port_buffer

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement

# Repair setup before the clock tree, with a margin for its skew
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

# Buffer again the inputs whose port buffer the repair took out
buffer_remaining_inputs $port_buffer
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Report placed timing at the slow corner
estimate_parasitics -placement
check_constraints 6_detail_place
check_port_buffers
set report $build_dir/6_detail_place.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max
report_tns
report_design_area
save_stage 6_detail_place

# Estimate congestion by a trial global route, which is not saved
global_route -verbose -congestion_report_file $build_dir/6_detail_place.congestion.rpt -allow_congestion
