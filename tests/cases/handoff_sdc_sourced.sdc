# Engine hand-off constraints that still source the budget procedures

create_clock -name clk -period 1066.7 [get_ports clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 690 [get_ports {disp_valid disp_next disp_thread[*] disp_beat disp_data[*]}]
