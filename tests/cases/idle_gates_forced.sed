# every clock gate held open
/^ ICGx2_ASAP7_75t_L /s/\.ENA\([^)]*\)/.ENA(1'b1)/
