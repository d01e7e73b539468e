# core and cfg clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name cfg_clk -period 1882.353 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# clock-path transition
set_max_transition 75 -clock_path [get_clocks {core_clk cfg_clk}]

# The chip divides cfg_clk from core_clk, and its divider delays cfg_clk by 0 to 80 ps at the pins. The window
# times every crossing at both of its ends. Paths inside one clock lose it again to reconvergence pessimism
# removal once the clocks are propagated.
set_clock_latency -source -min 0 [get_clocks cfg_clk]
set_clock_latency -source -max 80 [get_clocks cfg_clk]

# test controls, held at 0 in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# link ingress
set_input_delay {*}$core -max 376 [get_ports lnk*]
set_input_delay {*}$core -min 0 [get_ports lnk*]

# credit return
set_output_delay {*}$core -max 423 [get_ports crd*]
set_output_delay {*}$core -min 0 [get_ports crd*]

# crossbar egress
set_input_delay {*}$core -max 470 [get_ports xbr*_ready]
set_input_delay {*}$core -min 0 [get_ports xbr*_ready]
set_output_delay {*}$core -max 517 [get_ports {xbr*_valid xbr*_data* xbr*_last xbr*_abort}]
set_output_delay {*}$core -min 0 [get_ports {xbr*_valid xbr*_data* xbr*_last xbr*_abort}]

# axi4-lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg -max 940 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 940 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# resets
# the chip's reset controller releases each reset on its own clock, half a period ahead of the synchronizer
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 940 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# scan and test
# the chains are idle in functional use; a third of the period on either side also times the unstitched feedthrough
set_input_delay {*}$core -max 300 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
