# functional mode, times in ps and loads in fF

# mode
# test_mode low makes every root mux pass its functional clock
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data of every flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches only the root muxes, which test_mode holds on the functional side
set_case_analysis 0 [get_ports scan_clk]

# core_clk
# The speed grades share these constraints: a grade sets CORE_CLK_PERIOD in ps, and the
# crossing and pin bounds below follow it as one core cycle.
set core_period 1250
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# flash_clk
create_clock -name flash_clk -period 5000 [get_ports flash_clk]
set_clock_uncertainty -setup 150 [get_clocks flash_clk]
set_clock_uncertainty -hold 10 [get_clocks flash_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# the macros have a typical view only, so they take twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# interface ports, drivers and loads
set ahb_inputs [get_ports {ahb_*_hsel ahb_*_haddr* ahb_*_htrans* ahb_*_hburst* ahb_*_hsize* ahb_*_hwrite ahb_*_hprot* ahb_*_hready}]
set ahb_outputs [get_ports {ahb_*_hrdata* ahb_*_hreadyout ahb_*_hresp}]
set phy_inputs [get_ports {phy_dq_in* phy_dq_in_valid}]
set phy_outputs [get_ports {phy_cs_n phy_sck_en phy_dq_out* phy_dq_oe}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat $ahb_outputs $phy_outputs [get_ports scan_out*]]
set_load 10 $apb_outputs

source /opt/signoff/sdc.tcl

# ahb ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 560 $ahb_inputs
set_input_delay {*}$core_outside -min 0 $ahb_inputs
set_output_delay {*}$core_outside -max 500 $ahb_outputs
set_output_delay {*}$core_outside -min 0 $ahb_outputs

# phy
set flash_outside [at_mean_arrival flash_clk]
set_input_delay {*}$flash_outside -max 1750 $phy_inputs
set_input_delay {*}$flash_outside -min 0 $phy_inputs
set_output_delay {*}$flash_outside -max 1750 $phy_outputs
set_output_delay {*}$flash_outside -min 0 $phy_outputs

# apb and interrupt
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# crossings
# The three functional clocks are asynchronous, and every path between them ends on a
# synchronizer or reads a Gray-coded pointer behind one.
set crossings {
  core_clk flash_clk
  flash_clk core_clk
  core_clk apb_clk
  apb_clk core_clk
  flash_clk apb_clk
  apb_clk flash_clk
}
foreach {launch capture} $crossings {
  # one core cycle bounds the wire and logic of each crossing, whatever the clock tree
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # hold between unrelated edges means nothing
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$flash_outside 0 [get_ports flash_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set reset_inputs [get_ports {core_rst_n flash_rst_n apb_rst_n}]
# a reset pin only clears its domain's two-flop synchronizer, so one core cycle bounds it
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# the synchronizer times the release, so the pin itself has no removal check
set_false_path -hold -from $reset_inputs

# scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside 0 $scan_inputs
set_output_delay {*}$core_outside 0 $scan_outputs
# scan_en holds every SI pin deselected here, so the scan pins are static and one core cycle bounds them
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# static scan inputs have no hold check in this mode
set_false_path -hold -from $scan_inputs
# a scan output only copies a functional flop here, so one core cycle bounds it
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
# nothing samples the scan outputs in this mode
set_false_path -hold -to $scan_outputs
