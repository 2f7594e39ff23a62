# Turn spare_5_bufx4_0 of the final engine to FN, which no row takes
s/^\( *- spare_5_bufx4_0 .*) \)[A-Z]* ;$/\1FN ;/
