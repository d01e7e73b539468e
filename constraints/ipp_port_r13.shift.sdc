# Release 1.3 of the partition in shift mode: release 1.2's constraints with the early side of the boundary
# budgets re-derived as for the functional mode (the specification, Release 1.3, Early budgets).
source constraints/ipp_port.shift.sdc

# chain hops of the scan chains: the sender holds its pin 10 ps past its registers' mean; a chain that starts
# at a block pin comes through the top's port buffer, whose earliest path had 78 ps to spare in release 1.2
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -min -10 [get_ports scan_out*]

# the functional ports, as in the functional mode
set_input_delay {*}$scan -min -6 [get_ports {lnk_valid lnk_first lnk_last lnk_data*}]
set_output_delay {*}$scan -min 0 [get_ports {crd_init crd_valid crd_vl*}]
set_output_delay {*}$scan -min 0 [get_ports {xbr_valid xbr_data* xbr_last xbr_abort}]
set_input_delay {*}$scan -min 8 [get_ports {upd_in_valid upd_in_op* upd_in_addr* upd_in_data* sts_in_valid sts_in_data*}]
set_output_delay {*}$scan -min -10 [get_ports {upd_out_valid upd_out_op* upd_out_addr* upd_out_data* sts_out_valid sts_out_data*}]
