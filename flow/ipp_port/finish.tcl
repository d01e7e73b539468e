set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
source $flow_dir/settings.tcl
set ::clock_tree_built 1
load_corners 6_2_route
set_wire_models

# every row filled; decap cells would meet the routed M1, so fillers alone
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# the router's rule check on the final wiring
drt::check_drc -output_file $layout_dir/final.drc
set drc [route_violations $layout_dir/final.drc]
set open [unrouted_nets]
if {[llength $open]} {
  error "[llength $open] nets without wires: [join [lrange $open 0 9] {, }]"
}

read_extraction $layout_dir/final.spef
report_corners final
report_clock_figures final
report_port_registers final core_clk
report_register_groups 2000
report_stage final
write_route_metrics final 0 $drc

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [final_physical_cells] $layout_dir/final.v
stream_gds final
