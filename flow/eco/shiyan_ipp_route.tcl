set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../shiyan_ipp/settings.tcl
load_corners eco_3_repair
set_wire_models
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "route: [llength [unrouted_nets]] nets to route"

set drc [route_touched]
read_extraction $layout_dir/eco_4_route.spef
report_corners eco_4_route
report_clock_figures eco_4_route
report_stage eco_4_route
write_route_metrics eco_4_route 0 $drc
save_checkpoint eco_4_route
