set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../ipp_port/settings.tcl
load_corners eco_4_route
set_wire_models
set clear [instance_like u_lookup.u_update.counter_clear*]

set drc [fill_and_check]
read_extraction $layout_dir/final.spef
report_corners final
report_clock_figures final
report_clock_pin_slew final [$clear getName]/CLK
report_port_registers final core_clk
report_register_groups 2000
report_stage final
report_cell_changes final
write_route_metrics final 0 $drc
stop_on_clock_slew final
write_final
