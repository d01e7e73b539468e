# Release 1.3 of the partition: release 1.2's constraints with the early (hold) side of the boundary budgets
# re-derived (the specification, Release 1.3, Early budgets). The late side, the clocks, derates, drivers and
# loads are release 1.2's, read from its constraints.
source constraints/ipp_port.func.sdc

# Link ingress comes from the block's pins through the top's port buffer and wire, 15 ps at the fast corner,
# against 16 ps of derate on the top's trunk and the 5 ps trim: -6 ps. xbr_ready keeps release 1.2's budget:
# the top's path to it has too little setup slack at the slow corner for a delay cell.
set_input_delay {*}$core -min -6 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]

# Credit return and crossbar egress leave through the top's port buffer to the block's pins, where the
# specification asks 0 ps; the routed block of release 1.2 gives them 78 ps of hold slack over release 1.2's
# -25 ps, so the partition need only hold them past its own registers' clock.
set_output_delay {*}$core -min 0 [get_ports {crd_init crd_valid crd_vl*}]
set_output_delay {*}$core -min 0 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]

# Chain hops: the sender holds its pin 10 ps past its registers' mean (18 ps with the hold uncertainty) and
# the trimmed trees keep neighbouring partitions within 10 ps of each other, so the data reaches the receiver
# at least 8 ps after the receiver's registers' mean.
set_input_delay {*}$core -min 8 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data*}]
set_output_delay {*}$core -min -10 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data*}]
set_input_delay {*}$core -min 8 [get_ports {sts_in_valid sts_in_data*}]
set_output_delay {*}$core -min -10 [get_ports {sts_out_valid sts_out_data*}]
