# Engine functional mode with the dispatch budget cut to 100 ps

source constraints/engine_func.sdc

# Tighten the dispatch ports
# Every engine's top-side dispatch figure is above 100 ps, so the flat budget check must fail on them.
set_input_delay {*}$core_outside -max 100 [get_ports {disp_valid disp_next disp_thread[*] disp_beat disp_data[*]}]
set_output_delay {*}$core_outside -max 100 [get_ports disp_ready]
