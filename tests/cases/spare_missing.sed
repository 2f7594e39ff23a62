# Take spare_7_nor2x1_1 out of the placed engine, with its pins on the tie net
/^ *- spare_7_nor2x1_1 /d
s/ ( spare_7_nor2x1_1 [A-Z0-9]* )//g
