# Release 1.3's recovery stage, on the routed database of either level: cells of low threshold voltage with
# setup slack above the floor take the regular threshold voltage in their own footprint, so every wire stays.
# The result keeps the name that the finish stage reads.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
source $::env(FLOW_SETTINGS)
set ::clock_tree_built 1
load_corners 6_2_droute
set_wire_models
read_spef $layout_dir/6_2_droute.spef
read_constraints
report_stage 6_3_before
report_corners 6_3_before

set before [net_geometry]
set_cell_choices
if {$trim_thresholds} {
  trim_partition_thresholds core_clk ipp_port
}
recover_threshold_voltage $recovery_setup_floor $recovery_hold_floor
set moved [changed_nets $before]
if {[llength $moved]} {
  error "recovery: [llength $moved] nets changed their pins, such as [lrange $moved 0 4]; the stage may only swap\
    masters of one footprint"
}

report_corners 6_3_recover
report_stage 6_3_recover
if {$write_insertion} {
  write_clock_insertion core_clk $layout_dir/clock_insertion.txt
}
stop_on_clock_slew 6_3_recover
save_checkpoint 6_2_route
