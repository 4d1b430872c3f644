source [file join [file dirname [info script]] settings.tcl]

set results $::env(FLOW_RESULTS)
file mkdir $results
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::pnr_dont_use
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# macro role from the path of its wrapper, such as u_cache.u_data3.u_macro
proc macro_role {inst} {
  foreach part [split [$inst getName] "./"] {
    if {[regexp {^u_(data[0-7]|tag|prefetch)$} $part]} {
      return $part
    }
  }
  return ""
}

# every supply pin on its net, and both nets on block pins
proc check_supplies {} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr unconnected
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      puts "supply: $name has no block pin"
      incr unconnected
    }
  }
  if {$unconnected > 0} {
    error "supply: $unconnected unconnected"
  }
}
