# tool-specific options and steps of the layout stages

# bound the tree's skew, which the tree builder would otherwise spend on timing
proc options_cts {} {
  return {-max_skew 30}
}

# leaf nets keep to the clock layers too, which set_routing_layers -clock leaves out
proc hook_clock_layers {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets [$net getName]
    }
  }
  set_net_routing -layers $::clock_layer_min-$::clock_layer_max $nets
}


# estimates follow the extraction rules, so that the tree and the schedule are tuned on
# the delays that extraction will give
proc hook_wire_values {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# hold on extracted wires, routed again, to the settings' routed margin
proc hook_after_route {} {
  repair_routed_timing -skip_layers -hold_margin $::routed_hold_margin -hold_args [options_hold] \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# hold repair pads only the ends that miss the margin, not every end that meets it narrowly
proc options_hold {} {
  return {-hold_missed_only}
}
