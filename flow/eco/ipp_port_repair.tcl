set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../ipp_port/settings.tcl
load_corners eco_2_place
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers
set clear [instance_like u_lookup.u_update.counter_clear*]

# Setup, then hold at both corners, on the paths through new cells. The start's cells and nets are held, so
# the repairs buffer and size only what the ECO added. The hold margin lies above what many untouched
# endpoints have, and the repair warns that it leaves those (RSZ-0064); on the new paths it brings the
# extracted hold back to the start's.
estimate_parasitics -placement
report_corners eco_3_repair_before
set held [hold_start]
repair_timing -setup -setup_margin 10
repair_hold 20
release $held
legalize_new_cells
name_new_objects [list [$clear getName]]
global_connect

estimate_parasitics -placement
report_corners eco_3_repair
report_cell_changes eco_3_repair
save_checkpoint eco_3_repair
