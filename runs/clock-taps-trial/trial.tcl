# Trial of the partition's clock tree with its memories as sinks, either directly (VARIANT a) or behind a
# tap buffer at each memory pin placed before the tree (VARIANT b). Run from the repository with the router,
# LAYOUT_DIR holding a copy of the partition's 4_place.odb, DESIGN=ipp_port, SDC_FILE, PLATFORM_DIR and
# LAYOUT_THREADS set as for the clock tree stage.
set flow_dir [file normalize flow/ipp_port]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/route_setup.tcl
source $flow_dir/settings.tcl
load_corners 4_place
set_wire_models
set_cell_choices
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

if {$::env(VARIANT) eq "b"} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr count
      set box [$iterm getBBox]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
        -buffer_name clock_tap_$count -net_name clock_tap_${count}_net
    }
  }
  puts "trial: $count taps"
}

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_slew 60 -no_inverters
set ::clock_tree_built 1
read_constraints
detailed_placement
estimate_parasitics -placement
report_cts
report_memory_clocks core_clk
report_clock_figures trial
