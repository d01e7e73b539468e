set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set mode $::env(VIEW_MODE)
set view_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# One corner a session: with several loaded, every view would carry the slow clock-to-output delays. The
# constraints come without driving cells, which the model would otherwise count into every arc.
read_db $::env(SOURCE_DB)
read_corner $kit_corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The writer relates every arc of a clock to the clock's first pin. The top's scan clock enters on both clock
# pins, so each further pin gets a clock of its own, or the cfg_clk registers would be modelled on core_clk.
foreach clock [all_clocks] {
  foreach source [lrange [get_property $clock sources] 1 end] {
    set pin [get_full_name $source]
    create_clock -name [get_name $clock]_$pin -period [get_property $clock period] [get_ports $pin]
  }
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_clock_latency -digits 1
write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
if {$mode ne "func" || $corner ne "slow"} {
  exit
}

# Abstract: M1 to M6 closed over the outline, M7 to M9 as drawn, so that the chip's crossbar finds every
# reserved M7 track open and reaches the supply pins on M9. The routing blockages on the reserved tracks
# only steer the block's own router and are dropped first, since the writer would close those very tracks.
set drawn_layers {M7 M8 M9}
write_abstract_lef -bloat_occupied_layers $view_dir/$design.closed.lef
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[lsearch -exact $drawn_layers [[[$obstruction getBBox] getTechLayer] getName]] >= 0} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_factor 0 $view_dir/$design.drawn.lef
exec python3 $flow_dir/abstract_lef.py $view_dir/$design.closed.lef $view_dir/$design.drawn.lef $drawn_layers \
  $view_dir/$design.lef >@ stdout 2>@ stderr
file delete $view_dir/$design.closed.lef $view_dir/$design.drawn.lef
