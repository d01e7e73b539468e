set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session: with several loaded, every view would carry the slow clock-to-output delays. The
# constraints come without driving cells, which the model would otherwise count into every arc.
read_db $::env(SOURCE_DB)
read_corner $kit_corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_clock_latency -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
