# Move disp_valid of the routed engine to y = 1 um on the east edge
/^ *- disp_valid + NET/,/;$/s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 1000 )/
