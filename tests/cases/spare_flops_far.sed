# every spare register stands at the core's south-west corner, out of reach
/^ *- spare_g[0-9]+_sdfh_0 /s/\( -?[0-9]+ -?[0-9]+ \)/( 2160 2160 )/
