# every setup value of ahb_i0_hready lowered by 25 ps
/^    pin\("ahb_i0_hready"\)/ { pin = 1 }
pin && /^    }$/ { pin = 0 }
pin && /timing_type : setup_rising/ { setup = 1 }
pin && setup && /^      }$/ { setup = 0 }
pin && setup && /^ *(values\(|")/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 25)
    line = substr(line, RSTART + RLENGTH)
  }
  print out line
  next
}
{ print }
