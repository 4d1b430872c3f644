source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# typical corner cells, macros last
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics where the layout has them, else wires estimated from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
puts "power: run $::env(POWER_RUN)"
report_power -digits 6

# each instance's power for the breakdown by unit and clock segment
set corner [sta::cmd_corner]
set table [open $::env(POWER_INSTANCES) w]
foreach inst [get_cells *] {
  puts $table "[get_full_name $inst] [get_property $inst ref_name] [join [sta::instance_power $inst $corner] { }]"
}
close $table
