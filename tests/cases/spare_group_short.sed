# group 4's multiplexer loses the spare prefix, so the group is one cell short
s/spare_g04_ao22_0/eco_g04_ao22_0/g
