# core_clk moved along the north edge to its east corner
/^ *- core_clk \+ NET core_clk /,/;/s/PLACED \( [0-9]+ ([0-9]+) \) N ;/PLACED ( 224000 \1 ) N ;/
