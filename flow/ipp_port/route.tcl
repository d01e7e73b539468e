set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
source $flow_dir/settings.tcl
set ::clock_tree_built 1
load_corners 5_cts
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route; overflow stops the stage here
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corners 6_1_groute

# repairs on the global routes, then the touched nets again
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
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

# Detailed routing takes most of the run, so it starts only from timing that is nearly met.
set route_gate -20
set worst [worst_slack -corner slow -max]
if {$worst < $route_gate} {
  error [format "6_1_groute: setup %.1f ps at the slow corner, under %.1f ps; detailed routing not started" \
    $worst $route_gate]
}

detailed_route -output_drc $layout_dir/6_2_route.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
read_extraction $layout_dir/6_2_route.spef
report_corners 6_2_route
report_port_registers 6_2_route core_clk

# one repair round on the extracted wires; the touched nets are routed again
set before [net_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold 5
# the setup repair can leave a small driver on a wide net, so slew and load are repaired last
repair_design_unheld
detailed_placement
global_route -end_incremental
clear_touched_wires $before
detailed_route -output_drc $layout_dir/6_2_route.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
set drc [route_violations $layout_dir/6_2_route.drc]

read_extraction $layout_dir/6_2_route.spef
report_corners 6_2_route
report_clock_figures 6_2_route
report_register_groups 2000
report_stage 6_2_route
write_route_metrics 6_2_route 0 $drc
stop_on_clock_slew 6_2_route
save_checkpoint 6_2_route
