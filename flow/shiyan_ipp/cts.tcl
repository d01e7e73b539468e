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
set_wire_rc -clock -layer M5

# trees of both clocks at the constraints' clock slew; the partitions' clock pins are sinks with the
# insertion delay that their timing view gives, and the memories' clock pins are sinks like the registers'
# The tree aims at four fifths of the constraints' clock-path limit, since routed wires add to the slew that
# the builder estimates from placement.
set clock_slew_limit [clock_path_slew_limit $::env(SDC_FILE)]
if {$clock_slew_limit eq ""} {
  error "the constraints set no clock-path slew limit"
}
set clock_slew [expr {0.8 * $clock_slew_limit}]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_slew -no_inverters
# mean arrivals and port delays refer to the built tree from here on
set ::clock_tree_built 1

# The tree builder balances a partition's pin by its longest clock tree path, which leaves the partition's
# registers early. A partition whose registers lead the top's mean gets buffers at its pin, one at a time,
# while a buffer's step brings it closer.
set tolerance 10
set steps {}
set last {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {name entry} [partition_clock_offsets core_clk ipp_port] {
    set offset [lindex $entry 0]
    if {[dict exists $last $name]} {
      dict set steps $name [expr {$offset - [dict get $last $name]}]
    }
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 2 * $tolerance}]
    if {$offset >= -$tolerance || -$offset < $step / 2} {
      dict unset last $name
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/core_clk] -buffer_name ${name}_clock_delay \
      -net_name ${name}_clock_delay
    dict set last $name $offset
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
trim_partition_clocks core_clk ipp_port 5 $partition_delay_cells 1
estimate_parasitics -placement

# The tree of cfg_clk ends earlier than that of core_clk, and every crossing would need that much hold delay.
# Buffers go onto its root, one at a time, until its registers' mean arrival is within 10 ps. The chain
# stands beside the root buffer, so that the port, and not a small chain buffer, drives the wire from the edge.
set cfg_port [[ord::get_db_block] findBTerm [get_name [get_ports [get_property [get_clocks cfg_clk] sources]]]]
set cfg_place [chain_place $cfg_port]
set added 0
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  if {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow] <= 10} {
    break
  }
  insert_buffer -buffer_cell $cfg_chain_cell -net [[$cfg_port getNet] getName] -location $cfg_place \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  incr added
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: cfg_clk %d delay buffers at its root, registers' mean %.1f ps against %.1f ps for core_clk" $added \
  [mean_clock_arrival cfg_clk slow] [mean_clock_arrival core_clk slow]]
detailed_placement
report_cts

# the top's own chains stitched again along the tree's leaf nets, as in the partition
stitch_chains_by_leaf $scan_chains $scan_first_chain scan_in scan_out

read_constraints
estimate_parasitics -placement
report_clock_figures 5_cts
report_partition_clocks 5_cts core_clk ipp_port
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
report_partition_clocks 5_cts core_clk ipp_port
report_register_groups 2000
report_stage 5_cts
write_route_metrics 5_cts 0 0
stop_on_clock_slew 5_cts
save_checkpoint 5_cts
