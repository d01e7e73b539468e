set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
# a later release names its own settings, which read these first (FLOW_SETTINGS)
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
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
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
if {$groute_power_recovery} {
  recover_power_off_ports $groute_setup_margin
}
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

# Detailed routing takes most of the run, so it starts only from timing that is nearly met.
set route_gate -20
set worst [worst_slack -corner slow -max]
if {$worst < $route_gate} {
  error [format "6_1_groute: setup %.1f ps at the slow corner, under %.1f ps; detailed routing not started" \
    $worst $route_gate]
}

detailed_route -output_drc $layout_dir/$route_checkpoint.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
read_routed_wires $route_checkpoint
report_port_registers $route_checkpoint core_clk

# one repair round on the extracted wires; the touched nets are routed again
set before [net_snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_route_hold
# the setup repair can leave a small driver on a wide net, so slew and load are repaired last
repair_design_unheld
detailed_placement
global_route -end_incremental
clear_touched_wires $before
detailed_route -output_drc $layout_dir/$route_checkpoint.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
set drc [route_violations $layout_dir/$route_checkpoint.drc]

read_routed_wires $route_checkpoint
report_clock_figures $route_checkpoint
report_port_registers $route_checkpoint core_clk
save_routed $route_checkpoint $drc
