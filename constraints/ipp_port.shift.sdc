# scan clock
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock-path transition
set_max_transition 75 -clock_path [get_clocks scan_clk]

# test controls, held at 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The tester drives and strobes every pin of the block 3.0 ns after the scan clock. The partition sees them
# through the block's port buffers, 55 ps later and 25 ps earlier, as in functional mode.

# scan and test
set_input_delay {*}$scan -max 3055 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min -25 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 3055 [get_ports scan_out*]
set_output_delay {*}$scan -min -25 [get_ports scan_out*]

# link ingress and credit return
set_input_delay {*}$scan -max 3055 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]
set_input_delay {*}$scan -min -25 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]
set_output_delay {*}$scan -max 3055 [get_ports {crd_init crd_valid crd_vl*}]
set_output_delay {*}$scan -min -25 [get_ports {crd_init crd_valid crd_vl*}]

# crossbar egress
set_input_delay {*}$scan -max 3055 [get_ports xbr_ready]
set_input_delay {*}$scan -min -25 [get_ports xbr_ready]
set_output_delay {*}$scan -max 3055 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]
set_output_delay {*}$scan -min -25 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]

# update and status chains, register to register between neighbours as in functional mode
set_input_delay {*}$scan -max 477 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data* sts_in_valid sts_in_data*}]
set_input_delay {*}$scan -min 0 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data* sts_in_valid sts_in_data*}]
set_output_delay {*}$scan -max 477 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data* sts_out_valid sts_out_data*}]
set_output_delay {*}$scan -min -30 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data* sts_out_valid sts_out_data*}]

# reset
# in test mode the block's reset pins bypass their synchronizers, so rst_n follows the tester's timing
set_input_delay {*}$scan -max 3055 [get_ports rst_n]
set_input_delay {*}$scan -min -25 [get_ports rst_n]
