# the clock slew stop of a stage, run again on the stage's saved database
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/route_setup.tcl
set stage $::env(STAGE)
set ::clock_tree_built 1
load_corners $stage
set_wire_models
if {$stage eq "6_2_route"} {
  read_extraction $layout_dir/6_2_route.spef
} else {
  estimate_parasitics -placement
}
stop_on_clock_slew $stage
