# the 300th scan flop of the netlist takes a spare's name, so a chain holds a spare
/^ *SDFH[^ ]* +[^ ]/ {
  count++
  if (count == 300) {
    match($0, /^ *SDFH[^ ]* +/)
    head = substr($0, 1, RLENGTH)
    rest = substr($0, RLENGTH + 1)
    $0 = head "spare_g99_sdfh_0" substr(rest, index(rest, " "))
  }
}
{ print }
