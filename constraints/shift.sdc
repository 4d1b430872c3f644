# scan shift mode, times in ps and loads in fF

# mode
# test_mode high makes every root mux pass scan_clk and keeps the macros and reset synchronizers idle
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan data of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the functional clocks reach only the root muxes, which test_mode holds on the scan side
set_case_analysis 0 [get_ports {core_clk flash_clk apb_clk}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# the macros have a typical view only, so they take twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {ahb_*_hrdata* ahb_*_hreadyout ahb_*_hresp phy_cs_n phy_sck_en phy_dq_out* phy_dq_oe scan_out*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# the bounds below are one core cycle of the grade, as in the functional mode
set core_period 1250
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
}

# scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$tester 0 $scan_inputs
set_output_delay {*}$tester 0 $scan_outputs
# no tester budget is given, so the crossings' bound of one core cycle covers the way from each scan pin to its chain
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# the same bound from the end of each chain to its scan pin
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs

# functional ports
set functional_inputs [get_ports {ahb_*_hsel ahb_*_haddr* ahb_*_htrans* ahb_*_hburst* ahb_*_hsize* ahb_*_hwrite ahb_*_hprot* ahb_*_hready
  phy_dq_in* phy_dq_in_valid apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set functional_outputs [get_ports {ahb_*_hrdata* ahb_*_hreadyout ahb_*_hresp phy_cs_n phy_sck_en phy_dq_out* phy_dq_oe
  apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$tester 0 $functional_inputs
set_output_delay {*}$tester 0 $functional_outputs
# the tester holds the functional inputs while the chains shift, so the same bound covers them
set_max_delay $core_period -ignore_clock_latency -from $functional_inputs
# held inputs have no hold check
set_false_path -hold -from $functional_inputs
# nothing samples the functional outputs during shift, so the same bound covers them
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs
# unsampled outputs have no hold check
set_false_path -hold -to $functional_outputs

# asynchronous resets
set reset_inputs [get_ports {core_rst_n flash_rst_n apb_rst_n}]
set_input_delay {*}$tester 0 $reset_inputs
# a reset pin only clears its domain's two-flop synchronizer, so the same bound covers it
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# the synchronizer times the release, so the pin itself has no removal check
set_false_path -hold -from $reset_inputs
