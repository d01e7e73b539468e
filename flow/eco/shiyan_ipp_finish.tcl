set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../shiyan_ipp/settings.tcl
source $flow_dir/shiyan_ipp_cones.tcl
load_corners eco_4_route
set_wire_models
set registers [eco_patch_registers $::env(ECO_PATCH)]

set drc [fill_and_check]
read_extraction $layout_dir/final.spef
report_corners final
report_clock_figures final
dict for {name clock} $registers {
  report_clock_pin_slew final $name/CLK
}
report_port_registers final core_clk
report_port_registers final cfg_clk
report_partition_clocks final core_clk ipp_port
report_register_groups 2000
report_stage final
report_cell_changes final
write_route_metrics final 0 $drc
stop_on_clock_slew final
write_final
