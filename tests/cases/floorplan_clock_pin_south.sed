# core_clk moved from the north edge to the south edge
/^ *- core_clk \+ NET core_clk /,/;/s/PLACED \( ([0-9]+) [0-9]+ \) N ;/PLACED ( \1 42 ) N ;/
