set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../shiyan_ipp/settings.tcl
source $flow_dir/shiyan_ipp_cones.tcl

# figures of the release's layout on its own parasitics
set layout_dir $start_dir
load_corners final
set layout_dir $::env(LAYOUT_DIR)
set_wire_models
read_spef $start_dir/final.spef
report_corners eco_0_start
write_start_record $layout_dir/start.txt
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

remove_fillers
set before [net_snapshot]
global_route -start_incremental

# cones of the changed end points, copied from the new netlist
source $::env(ECO_PATCH)
puts "eco: [llength $eco_cells] cells copied, [llength $eco_registers] of them new registers"

set removed [eco_sweep $eco_old_nets]
puts "eco: [llength $removed] cells left without loads removed"
foreach line $removed {
  puts "eco: removed $line"
}

eco_first_places $eco_cells
global_route -end_incremental
clear_touched_wires $before
report_cell_changes eco_1_patch
save_checkpoint eco_1_patch
