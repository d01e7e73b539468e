set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../shiyan_ipp/settings.tcl
source $flow_dir/shiyan_ipp_cones.tcl
load_corners eco_1_patch
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers
set registers [eco_patch_registers $::env(ECO_PATCH)]

set before [net_snapshot]
global_route -start_incremental
legalize_new_cells

# new registers on the nearest leaf of their clock's tree, and on the chain of that clock
dict for {name clock} $registers {
  lassign $clock kind port
  if {$kind ne "port"} {
    error "eco: $name is clocked from $clock, not from a clock port"
  }
  set inst [eco_instance $name]
  connect_nearest_leaf $inst $port
  eco_join_chain $inst $scan_first_chain $scan_chains scan_in scan_out
}
eco_write_chains $scan_first_chain $scan_chains scan_in scan_out $registers
global_connect

global_route -end_incremental
clear_touched_wires $before
check_placement -verbose

estimate_parasitics -global_routing
dict for {name clock} $registers {
  report_clock_pin_slew eco_2_place $name/CLK
}
report_corners eco_2_place
save_checkpoint eco_2_place
