# scan clock
# both clock pins carry the tester's scan clock while the chains shift
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock-path transition
set_max_transition 75 -clock_path [get_clocks scan_clk]

# test controls, held at 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The tester drives and strobes every pin 3.0 ns after the scan clock.

# scan and test
set_input_delay {*}$scan -max 3000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# link ingress and credit return
set_input_delay {*}$scan -max 3000 [get_ports lnk*]
set_input_delay {*}$scan -min 0 [get_ports lnk*]
set_output_delay {*}$scan -max 3000 [get_ports crd*]
set_output_delay {*}$scan -min 0 [get_ports crd*]

# crossbar egress
set_input_delay {*}$scan -max 3000 [get_ports xbr*_ready]
set_input_delay {*}$scan -min 0 [get_ports xbr*_ready]
set_output_delay {*}$scan -max 3000 [get_ports {xbr*_valid xbr*_data* xbr*_last xbr*_abort}]
set_output_delay {*}$scan -min 0 [get_ports {xbr*_valid xbr*_data* xbr*_last xbr*_abort}]

# axi4-lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$scan -max 3000 $axi_inputs
set_input_delay {*}$scan -min 0 $axi_inputs
set_output_delay {*}$scan -max 3000 $axi_outputs
set_output_delay {*}$scan -min 0 $axi_outputs

# resets
# test_mode takes both resets around their synchronizers
set_input_delay {*}$scan -max 3000 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$scan -min 0 [get_ports {core_rst_n cfg_rst_n}]
