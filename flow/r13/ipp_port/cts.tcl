# Release 1.3's clock tree stage of the partition: release 1.2's, with the memories clocked ahead of the
# registers and the repairs' margins of its settings.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../../common/setup.tcl
source $flow_dir/../../common/report.tcl
source $flow_dir/../../common/route_setup.tcl
source $flow_dir/../../common/scan.tcl
source $flow_dir/../common.tcl
source $flow_dir/settings.tcl
load_corners 4_place
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set clock_slew_limit [clock_path_slew_limit $::env(SDC_FILE)]
if {$clock_slew_limit eq ""} {
  error "the constraints set no clock-path slew limit"
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 30 \
  -max_slew [expr {0.8 * $clock_slew_limit}] -no_inverters
set ::clock_tree_built 1
detailed_placement
report_cts

stitch_chains_by_leaf $scan_chains 0 scan_in scan_out
read_constraints
estimate_parasitics -placement
report_clock_figures 5_cts
report_memory_clocks core_clk

advance_memory_clocks core_clk $memory_clock_advance $memory_clock_slew $memory_clock_taps
detailed_placement
estimate_parasitics -placement
report_memory_clocks core_clk

repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_hold_margin ne ""} {
  repair_hold $cts_hold_margin
}
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_corners 5_cts
report_clock_figures 5_cts
report_register_groups 2000
report_stage 5_cts
write_route_metrics 5_cts 0 0
stop_on_clock_slew 5_cts
save_checkpoint 5_cts
