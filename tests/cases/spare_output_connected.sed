# a spare output drives a net: group 0's first inverter joins its group's tie net
s/\( spare_g00_tielo L \)/( spare_g00_tielo L ) ( spare_g00_inv_0 Y )/
