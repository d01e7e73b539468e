# core clock
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# clock-path transition
set_max_transition 75 -clock_path [get_clocks core_clk]

# test controls, held at 0 in functional use
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]

# The partition sees the block's south and north pins through the block's port buffer and a wire of at most
# 20 um (25 ps at the slow corner). In the block the derate on the top's 270 ps of trunk costs another 30 ps,
# since a port delay gets no reconvergence credit, and the partition's registers sit within 5 ps of the top's.
# Each budget below is the block's own plus 60 ps late and less 25 ps early.

# link ingress
set_input_delay {*}$core -max 436 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]
set_input_delay {*}$core -min -25 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]

# credit return
set_output_delay {*}$core -max 483 [get_ports {crd_init crd_valid crd_vl*}]
set_output_delay {*}$core -min -25 [get_ports {crd_init crd_valid crd_vl*}]

# crossbar egress
set_input_delay {*}$core -max 530 [get_ports xbr_ready]
set_input_delay {*}$core -min -25 [get_ports xbr_ready]
set_output_delay {*}$core -max 577 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]
set_output_delay {*}$core -min -25 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]

# Update and status chains hop from a register in one partition to a register in the next, across a channel
# of at most 12 um. Of the 913 ps left by the setup uncertainty, the channel takes 10 ps and clock skew between
# neighbours 30 ps; each side gets 436 ps of the rest. The sender holds its pin for the 30 ps of skew, so the
# receiver can take the data as arriving with its own clock.

# update chain
set_input_delay {*}$core -max 477 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data*}]
set_output_delay {*}$core -max 477 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data*}]
set_output_delay {*}$core -min -30 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data*}]

# status chain
set_input_delay {*}$core -max 477 [get_ports {sts_in_valid sts_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {sts_in_valid sts_in_data*}]
set_output_delay {*}$core -max 477 [get_ports {sts_out_valid sts_out_data*}]
set_output_delay {*}$core -min -30 [get_ports {sts_out_valid sts_out_data*}]

# reset
# rst_n comes from a register at the block's east end over up to 450 um of buffered wire, which takes 300 ps
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan and test
# the chains are idle in functional use; a third of the period on either side also times the unstitched feedthrough
set_input_delay {*}$core -max 300 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
