set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../ipp_port/settings.tcl
load_corners eco_1_patch
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers

# only the new cells move, into the rows that the fillers leave
remove_fillers
legalize_new_cells

# the new register on its nearest leaf of the tree and on a chain
set clear [instance_like u_lookup.u_update.counter_clear*]
connect_nearest_leaf $clear core_clk
join_scan_chain $clear $scan_chains scan_in scan_out

# slew and load of the new nets, with the start's cells and nets held
set held [hold_start]
estimate_parasitics -placement
repair_design
release $held
legalize_new_cells
name_new_objects [list [$clear getName]]
global_connect

estimate_parasitics -placement
report_clock_pin_slew eco_2_place [$clear getName]/CLK
report_corners eco_2_place
report_cell_changes eco_2_place
save_checkpoint eco_2_place
