# the 900 MHz grade's settings, where they differ from release 1.1's

# floorplan
# Every pin goes where release 1.1 has it. In run r024 the pin placer put 342 of the 618
# signal pins elsewhere for the grade's netlist, and the pin order changed on the east,
# north and west edges (the floorplan check against release 1.1's abstract).
set pin_table flow/pins_release_1_1.txt

# synthesis
# Ports are timed from the registers' mean clock arrival, as the constraints time them
# after the tree. In run r021 synthesis counted the AHB inputs from the clock's source, a
# 145 ps tree and more earlier, built the port registers' address compares for area, and
# those paths kept -0.6 to +1.5 ps after routing (final_setup.rpt, ahb_i1_haddr[27] to
# lead_hold[1]), while outputs were timed a tree's depth too tight.
set synth_port_latency 1
set synth_port_clocks {core_clk flash_clk apb_clk}

# repair
# Setup repair took the buffer off ten late AHB inputs in run r021, and the sign-off's
# electrical check failed them (port_buffers: ports that meet logic with no buffer).
set port_buffers_kept 1
# Hold on the routed design is repaired to the 15 ps that the schedule's balance points
# assume. In run r023 the fetch epoch group kept 16.6 ps of FF hold in and 13.3 ps out
# after the routed repair's 8 ps, so no offset left the margin on both sides and the
# schedule check failed it.
set routed_hold_margin 15

# skew schedule
# The groups keep release 1.1's offsets, where the repaired RTL's grade layout (run r032)
# still puts every balance point, and the tag macro stays at -35 ps. Run r021 put the L3
# miss register's balance at +23.7 ps (FF hold in), and run r022, with the synthesis
# above, at +14.9 ps, inside the nominal band, so it stays at nominal.
lset skew_schedule 10 -35

