# Leave spare_20_invx2_0 placed but not fixed
s/^\( *- spare_20_invx2_0 INVx2_ASAP7_75t_L + \)FIXED /\1PLACED /
