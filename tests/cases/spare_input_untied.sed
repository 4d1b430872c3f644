# a spare input is left open: group 1's first NAND2 leaves its tie net on pin A
s/ \( spare_g01_nand2_0 A \)//
