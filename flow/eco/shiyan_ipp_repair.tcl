set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../shiyan_ipp/settings.tcl
source $flow_dir/shiyan_ipp_cones.tcl
load_corners eco_2_place
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers
set registers [eco_patch_registers $::env(ECO_PATCH)]

set before [net_snapshot]
global_route -start_incremental
estimate_parasitics -global_routing
report_corners eco_3_patched

# Only the touched paths are repaired: cells and nets of the start are held. The last gasp of the setup
# repair is left out, since it would change the clock tree.
set held [hold_start]
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_hold $hold_margin
release $held
name_new_objects [dict keys $registers]
legalize_new_cells
global_connect

global_route -end_incremental
clear_touched_wires $before
check_placement -verbose

estimate_parasitics -global_routing
report_corners eco_3_repair
report_cell_changes eco_3_repair
report_stage eco_3_repair
save_checkpoint eco_3_repair
