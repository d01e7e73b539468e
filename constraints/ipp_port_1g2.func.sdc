# Fast speed grade of the partition: release 1.3.1's constraints with core_clk at 1.2 GHz. The clock is defined
# again with the fast grade's period, which keeps its uncertainty, limits and port delays, and the late side of
# each boundary budget is derived again below (the specification, Fast speed grade, Budgets). The early side is
# release 1.3.1's, since hold does not depend on the period.
source constraints/ipp_port_r13.func.sdc

create_clock -name core_clk -period 833.33 [get_ports core_clk]

# the block's own budgets at the fast grade plus 60 ps for the top's port buffer, wire and trunk derate
set_input_delay {*}$core -max 393 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]
set_output_delay {*}$core -max 435 [get_ports {crd_init crd_valid crd_vl*}]
set_input_delay {*}$core -max 477 [get_ports xbr_ready]
set_output_delay {*}$core -max 518 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]

# Chain hops: of the 805 ps left by the setup uncertainty, the channel takes 10 ps and the skew between
# neighbours 30 ps, and each side gets half of the rest, 382 ps.
set_input_delay {*}$core -max 423 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data*}]
set_output_delay {*}$core -max 423 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data*}]
set_input_delay {*}$core -max 423 [get_ports {sts_in_valid sts_in_data*}]
set_output_delay {*}$core -max 423 [get_ports {sts_out_valid sts_out_data*}]

# the reset keeps its 300 ps of wire; scan and test keep the standard grade's share of the period
set_input_delay {*}$core -max 266 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core -max 266 [get_ports scan_out*]
