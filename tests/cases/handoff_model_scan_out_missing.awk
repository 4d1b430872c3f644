# the clock-to-output arcs of scan_out[0] left out
/^    pin\("scan_out\[0\]"\)/ { pin = 1 }
pin && /^    }$/ { pin = 0 }
pin && /^      timing\(\) \{$/ { skip = 1 }
skip { if (/^      }$/) skip = 0; next }
{ print }
