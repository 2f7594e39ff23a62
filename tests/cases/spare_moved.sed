# Move spare group 13, in the middle of the east logic, onto the row of group 9
/^ *- spare_13_/s/+ FIXED ( \([0-9]*\) [0-9]* )/+ FIXED ( \1 12150 )/
