set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
# a later release names its own settings, which read these first (FLOW_SETTINGS)
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
set ::clock_tree_built 1
load_corners 5_cts
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers

# The chip's crossbar keeps one M7 track in three over the whole outline. Each of those tracks carries an
# obstruction of the layer's width, so that neither a wire along it nor a wrong-way jog across it is routed.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set count 0
for {set x [expr {round($m7_reserved_offset * $unit)}]} {$x < [$die xMax]} {incr x [expr {round($m7_reserved_pitch * $unit)}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr count
}
puts "route: $count reserved M7 tracks obstructed"

# nets into the partitions' pins that the settings name stay unbuffered
keep_partition_nets ipp_port $direct_partition_pins

# global route; overflow stops the stage here
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corners 6_1_groute
report_port_registers 6_1_groute core_clk
report_port_registers 6_1_groute cfg_clk
report_partition_clocks 6_1_groute core_clk ipp_port

# repairs on the global routes, then the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
if {$groute_power_recovery} {
  recover_power_off_ports $groute_setup_margin
}
if {$groute_hold_margin ne ""} {
  repair_hold $groute_hold_margin
}
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners 6_1_groute
report_clock_figures 6_1_groute
report_register_groups 2000
report_stage 6_1_groute
write_route_metrics 6_1_groute 0 -
save_checkpoint 6_1_groute

# Detailed routing takes most of the run, so it starts only from timing that is nearly met.
set route_gate -20
set worst [worst_slack -corner slow -max]
if {$worst < $route_gate} {
  error [format "6_1_groute: setup %.1f ps at the slow corner, under %.1f ps; detailed routing not started" \
    $worst $route_gate]
}

detailed_route -output_drc $layout_dir/$route_checkpoint.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
read_routed_wires $route_checkpoint
report_port_registers $route_checkpoint core_clk

# one repair round on the extracted wires; the touched nets are routed again
set before [net_snapshot]
global_route -start_incremental

# The estimates that built the chain at the root of cfg_clk read long clock wires slower than extraction does,
# so the chain gains or loses a buffer at a time until its registers' mean is within 10 ps of core_clk's.
set cfg_port [$block findBTerm [get_name [get_ports [get_property [get_clocks cfg_clk] sources]]]]
set last_sign 0
set changed 0
for {set step 0} {$step < 20} {incr step} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  set sign [expr {$gap > 10 ? 1 : ($gap < -10 ? -1 : 0)}]
  if {$sign == 0 || $sign == -$last_sign} {
    break
  }
  set last_sign $sign
  set root [$cfg_port getNet]
  if {$sign > 0} {
    insert_buffer -buffer_cell $cfg_chain_cell -net [$root getName] -location [chain_place $cfg_port] \
      -buffer_name cfg_clk_delay -net_name cfg_clk_delay
    incr changed
    continue
  }

  # first chain buffer out, its loads onto its input
  set first ""
  foreach iterm [$root getITerms] {
    if {[string match cfg_clk_delay* [[$iterm getInst] getName]] && [is_repeater [$iterm getInst]]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    break
  }
  set input_net [[input_of $first] getNet]
  set output_net [[$first getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $first} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $first
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr changed -1
}
puts [format "clock: cfg_clk chain changed by %+d buffers, registers' mean %.1f ps against %.1f ps for core_clk" $changed \
  [mean_clock_arrival cfg_clk slow] [mean_clock_arrival core_clk slow]]
trim_partition_clocks core_clk ipp_port 5 $partition_delay_cells $route_trim_insert
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_route_hold
# the setup repair can leave a small driver on a wide net, so slew and load are repaired last
repair_design_unheld
detailed_placement
global_route -end_incremental
clear_touched_wires $before
detailed_route -output_drc $layout_dir/$route_checkpoint.drc -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
set drc [route_violations $layout_dir/$route_checkpoint.drc]

read_routed_wires $route_checkpoint
report_clock_figures $route_checkpoint
report_partition_clocks $route_checkpoint core_clk ipp_port
save_routed $route_checkpoint $drc
