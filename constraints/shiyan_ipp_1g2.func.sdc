# Fast speed grade of the top: release 1.3.1's constraints with core_clk at 1.2 GHz and cfg_clk at 600 MHz.
# Both clocks are defined again with the fast grade's periods, which keeps their uncertainty, limits, the
# cfg_clk window on the crossings and the port delays, and the late side of each budget follows below.
source constraints/shiyan_ipp_r13.func.sdc

create_clock -name core_clk -period 833.33 [get_ports core_clk]
create_clock -name cfg_clk -period 1666.66 [get_ports cfg_clk]

# the specification's budgets of the fast grade
set_input_delay {*}$core -max 333 [get_ports lnk*]
set_output_delay {*}$core -max 375 [get_ports crd*]
set_input_delay {*}$core -max 417 [get_ports xbr*_ready]
set_output_delay {*}$core -max 458 [get_ports {xbr*_valid xbr*_data* xbr*_last xbr*_abort}]
set_input_delay {*}$cfg -max 833 $axi_inputs
set_output_delay {*}$cfg -max 833 $axi_outputs

# resets half a period ahead of their synchronizers; scan and test at the standard grade's share of the period
set_input_delay {*}$core -max 417 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 833 [get_ports cfg_rst_n]
set_input_delay {*}$core -max 266 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 266 [get_ports scan_out*]
