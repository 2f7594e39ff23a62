# Move disp_valid of the engine's abstract to y = 1 um on the east edge
/^  PIN disp_valid$/,/^  END disp_valid$/s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 1 \2 1.024 ;/
