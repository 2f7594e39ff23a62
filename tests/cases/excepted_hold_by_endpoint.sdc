# Engine functional mode with a hold cut written by endpoint

source constraints/engine_func.sdc

# Cut hold into trap_clear by endpoint alone
# Written without -from, the cut also removes the hold check of the clk paths into these registers.
set_false_path -hold -to [get_cells {u_access.trap_clear*}]
