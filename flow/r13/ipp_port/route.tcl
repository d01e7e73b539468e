# Release 1.3's route stage of the partition: release 1.2's, with power recovery on the global routes and the
# repairs' margins of its settings. The constraints are read again after each extraction, so that the port
# delays count from the routed tree's mean clock arrival, as sign-off counts them. The routed database is saved
# as 6_2_droute for the recovery stage.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../../common/setup.tcl
source $flow_dir/../../common/report.tcl
source $flow_dir/../../common/route_setup.tcl
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl
set ::clock_tree_built 1
load_corners 5_cts
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corners 6_1_groute

# repairs on the global routes; cells with setup slack over the margin are then made smaller or slower
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -recover_power 100 -setup_margin $groute_setup_margin
if {$groute_hold_margin ne ""} {
  repair_hold $groute_hold_margin
}
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners 6_1_groute
report_clock_figures 6_1_groute
report_register_groups 2000
report_stage 6_1_groute
write_route_metrics 6_1_groute 0 -
save_checkpoint 6_1_groute

set worst [worst_slack -corner slow -max]
if {$worst < -20} {
  error [format "6_1_groute: setup %.1f ps at the slow corner, under -20 ps; detailed routing not started" $worst]
}

detailed_route -output_drc $layout_dir/6_2_droute.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
read_extraction $layout_dir/6_2_droute.spef
read_constraints
report_corners 6_2_droute

set before [net_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
if {$route_hold_margin ne ""} {
  repair_hold_by_need $route_hold_margin $hold_need_cells $hold_need_delays $hold_setup_floor
  report_corners 6_2_need
}
repair_design_unheld
detailed_placement
global_route -end_incremental
clear_touched_wires $before
detailed_route -output_drc $layout_dir/6_2_droute.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
set drc [route_violations $layout_dir/6_2_droute.drc]

read_extraction $layout_dir/6_2_droute.spef
read_constraints
report_corners 6_2_droute
report_clock_figures 6_2_droute
report_port_registers 6_2_droute core_clk
report_register_groups 2000
report_stage 6_2_droute
write_route_metrics 6_2_droute 0 $drc
stop_on_clock_slew 6_2_droute
save_checkpoint 6_2_droute
