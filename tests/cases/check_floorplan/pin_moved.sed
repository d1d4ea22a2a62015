# in_valid taken from the north edge to the south edge, same x and layer
/^    - in_valid + NET in_valid/,/FIXED/ s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 42 ) N/
