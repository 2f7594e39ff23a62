# Engine hand-off constraints that query the mean arrival without the budget procedures

create_clock -name clk -period 1066.7 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max [expr {690 + [mean_clock_arrival clk]}] [get_ports {disp_valid disp_next disp_thread[*] disp_beat disp_data[*]}]
