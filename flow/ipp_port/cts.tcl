set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
source $flow_dir/../common/scan.tcl
# a later release names its own settings, which read these first (FLOW_SETTINGS)
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
load_corners 4_place
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers

# the tree is routed on M5 and M6, whose resistance is about a third of the platform's clock estimate
set_wire_rc -clock -layer M5

# The tree aims at four fifths of the constraints' clock-path limit at the slow corner, since routed wires add
# to the slew that the builder estimates from placement.
set clock_slew_limit [clock_path_slew_limit $::env(SDC_FILE)]
if {$clock_slew_limit eq ""} {
  error "the constraints set no clock-path slew limit"
}
set clock_slew [expr {0.8 * $clock_slew_limit}]

# The memories' clock pins stay on the clock net as sinks, so that the tree drives and balances them like the
# registers' and no wire to them lies outside the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_slew -no_inverters
# mean arrivals and port delays refer to the built tree from here on
set ::clock_tree_built 1
detailed_placement
report_cts

# chains stitched again along the tree's leaf nets, so that few hops see skew
stitch_chains_by_leaf $scan_chains 0 scan_in scan_out

# constraints again, now against the built tree
read_constraints
estimate_parasitics -placement
report_clock_figures 5_cts
report_memory_clocks core_clk

# memories clocked ahead of the registers, where the settings ask for it
if {[info exists memory_clock_advance]} {
  advance_memory_clocks core_clk $memory_clock_advance $memory_clock_fast_advance $memory_clock_slew \
    $memory_clock_taps $memory_clock_reach
  detailed_placement
  estimate_parasitics -placement
  report_memory_clocks core_clk
}

# setup first, then hold; the memories ask 50 ps of hold at every corner, which the delay cells give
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
