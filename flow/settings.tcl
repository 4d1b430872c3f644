# platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_masters {fakeram_256x128 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# slow corner cells, LVT first, macros last
set slow_libs {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set slow_libs [concat $slow_libs $macro_libs]

# synthesis
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set synth_effort medium
set thread_count 4

# floorplan
# the outline of the RTL freeze, which a later netlist cannot move
set core_width 224.748
set core_height 149.850
set die_area_max 35316
set core_utilization 0.53
set core_aspect 1.5
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# macro row from west to east, each pair facing the channel between its two macros
set macro_row {
  u_data0 MY u_data2 R0
  u_data4 MY u_data6 R0
  u_tag MY
  u_data1 MY u_data3 R0
  u_data5 MY u_data7 R0
}
set macro_row_west 6.0
set macro_row_east 14.0
set macro_halo 2.0
set prefetch_name u_prefetch
set prefetch_orient R0
set prefetch_edge_gap 4.0

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner 4.0
# Every pin goes where release 1.1 has it, so that the block replaces release 1.1 in the
# chip unchanged. The pin placer alone moved 342 of the 618 signal pins for another
# netlist (run r024).
set pin_table flow/pins_release_1_1.txt
# core_clk stands in the middle of the north edge, over the lookup pipeline, so that the
# ungated branch of its tree stays short
set pin_sides {
  top    {{ahb_i0_*} {ahb_i1_*} {core_clk core_rst_n} {ahb_d_*} {ahb_dma_*}}
  right  {phy_* flash_clk flash_rst_n}
  left   {apb_* irq apb_clk apb_rst_n}
  bottom {scan_clk test_mode scan_en scan_in* scan_out*}
}

# power grid
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 5.4
set pdn_m6_width 0.288
set pdn_m6_pitch 5.4
set pdn_m7_width 0.544
set pdn_m7_pitch 21.6

# scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_chain_count 16
set scan_domains {
  core  {clock core_clk  chains 13}
  flash {clock flash_clk chains 2}
  apb   {clock apb_clk   chains 1}
}

# placement
# repair takes only the cells that synthesis may take
set pnr_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set route_layer_min M2
set route_layer_max M7
set place_density 0.62

# fast corner cells, in the order of the slow ones; the macros have one view for both
set fast_libs {}
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp.lib.gz
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set fast_libs [concat $fast_libs $macro_libs]

# clock tree
# clock wires are estimated on M5, where the tree is routed, and not at the platform's mean
set clock_wire_layer M5
set clock_layer_min M5
set clock_layer_max M7
# SLVT buffers and clusters of 40 keep insertion under 350 ps
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_sink_cluster 40
# double spacing at single width: the router writes double-width clock wire as taper
set clock_ndr_spacing *2
set clock_ndr_width *1
set macro_clock_pins {clk rclk wclk}
# root gates are placed beside the root multiplexer, on this pitch in um, except the
# macro gate, which the schedule places in the macro row, and the ports' leaf gates,
# which stand among their flops
set root_gate_exclude {*u_gate_macro* *u_gate_control*}
set root_gate_pitch 3.0

# repair after the tree, at both corners, in ps
set setup_margin 10
set hold_margin 15
# hold margin of the repair on extracted wires after the detailed route
set routed_hold_margin 8
# extraction at sign-off reads slews up to a quarter above the estimates
set slew_margin 25
# The buffer at each data input stays through repair. Repair took it off nine late AHB
# inputs of the repaired RTL's first layout (run r032), and ten of the 900 MHz grade's
# (run r021), which the sign-off's electrical check fails (port_buffers).
set port_buffers_kept 1

# routing
# each threshold needs its own fill, since the filler takes the implant of its row
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# skew schedule: group, clock, intended offset from the clock's nominal insertion in ps,
# and the clock pins of the group, each offset at the balance point that the clock skew
# schedule derives
set skew_schedule {
  macros_ways01_low   core_clk  -30 {u_cache.u_data0.u_macro/clk u_cache.u_data2.u_macro/clk}
  macros_ways23_low   core_clk  -30 {u_cache.u_data4.u_macro/clk u_cache.u_data6.u_macro/clk}
  macro_tag           core_clk  -46 {u_cache.u_tag.u_macro/clk}
  macros_ways01_high  core_clk  -30 {u_cache.u_data1.u_macro/clk u_cache.u_data3.u_macro/clk}
  macros_ways23_high  core_clk  -30 {u_cache.u_data5.u_macro/clk u_cache.u_data7.u_macro/clk}
  prefetch_read       core_clk   25 {u_prefetch.u_macro/rclk}
  prefetch_write      flash_clk   0 {u_prefetch.u_macro/wclk}
}
# the nine 256x128 macros share the gate of the macro group, which the schedule moves
set macro_gate u_cache.u_gate_macro.u_icg
set macro_trunk_buffer BUFx16f_ASAP7_75t_SL
# branch buffer by the number of macro clock pins that it drives
set macro_branch_buffers {{} BUFx4f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# tap buffers, the strongest first
set skew_tap_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
# slowest edge in ps that a weaker tap may give its pins, a little over the 111 ps of the
# strongest tap on the 140 um wire of the prefetch write port
set skew_tap_slew_limit 120
# abort-loop registers, on the register tree of core_clk unless a tap is needed
set abort_loop_groups {
  loop_lookup_miss  core_clk   0 {u_cache.u_lookup.l3_miss*/CLK}
  loop_fetch_epoch  core_clk   0 {u_link.u_fetch.epoch*/CLK u_link.u_fetch.miss_taken*/CLK}
  loop_trackers     core_clk   0 {u_link.u_trackers.g_tracker*.u_tracker.confidence*/CLK u_link.u_trackers.g_tracker*.u_tracker.ahead*/CLK u_link.u_trackers.g_tracker*.u_tracker.valid*/CLK}
  loop_command_fifo core_clk   0 {u_link.u_cmd_fifo.write_*/CLK}
}
set skew_tap_candidates 12
# nets that are tried again with the other tap sizes
set skew_tap_resized 3
# ps per um of tap wire, which extraction reads up to 25 ps off the estimate at 150 um
set skew_tap_distance_cost 0.1
# An abort-loop group of one register gets its own tap when 10 ps off its offset. The
# tap takes the nearest tree net, whatever gate drives it, so a group behind a clock gate
# must not get one: in run r032 a tap on the command FIFO's six write-pointer flops
# changed their gating, which the sign-off's equivalence check failed.
set skew_loop_tap_pins 1
set skew_loop_tolerance 10

# a speed grade's own settings, which replace those above where the grade differs
# (a relative path counts from the project's root, since some checks run in folders of
# their own)
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  set grade_settings $::env(FLOW_GRADE_SETTINGS)
  if {[file pathtype $grade_settings] eq "relative"} {
    set grade_settings [file join [file dirname [file normalize [info script]]] .. $grade_settings]
  }
  source $grade_settings
}
