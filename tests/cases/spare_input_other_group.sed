# a spare input is tied by another group: group 2's XOR2 pin A moves to group 3's tie net
s/ \( spare_g02_xor2_0 A \)//
s/\( spare_g03_tielo L \)/( spare_g03_tielo L ) ( spare_g02_xor2_0 A )/
