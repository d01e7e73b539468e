set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../ipp_port/settings.tcl
load_corners eco_3_repair
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers
set clear [instance_like u_lookup.u_update.counter_clear*]

set drc [route_touched]
read_extraction $layout_dir/eco_4_route.spef
report_corners eco_4_route
report_clock_figures eco_4_route
report_clock_pin_slew eco_4_route [$clear getName]/CLK
report_stage eco_4_route
write_route_metrics eco_4_route 0 $drc
stop_on_clock_slew eco_4_route
save_checkpoint eco_4_route
