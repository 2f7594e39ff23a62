# Put the scan twin in place of the spare flop of group 3
s/^\( *- spare_3_dffhqnx1_0 \)DFFHQNx1_ASAP7_75t_L /\1SDFHx1_ASAP7_75t_L /
