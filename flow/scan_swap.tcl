# every flop with a scan twin becomes a scan flop on scan_en, and its scan input
# waits for the stitch after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}$scan_flop_map]
set scan_enable [[$block findBTerm scan_en] getNet]

# the twin has two more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
