set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/settings.tcl
load_checkpoint 3_scan
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement orders the top's own scan chains; the partitions' chains pass through the top's ports
global_placement -density $place_density -skip_io
stitch_chains $scan_chains $scan_first_chain scan_in scan_out

# a buffer on every port, which sign-off asks for
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_register_groups 2000
report_stage 4_place
save_checkpoint 4_place

# congestion of a trial global route, for the record only; the checkpoint is already written
global_route -allow_congestion -verbose
