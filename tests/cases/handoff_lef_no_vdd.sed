# the VDD pin left out of the abstract
/^  PIN VDD$/,/^  END VDD$/d
