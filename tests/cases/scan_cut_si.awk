# the scan input of the 200th scan flop in the netlist is left open
/\.SI\(/ {
  count++
  if (count == 200) {
    sub(/\.SI\([^()]*\)/, ".SI()")
  }
}
{ print }
