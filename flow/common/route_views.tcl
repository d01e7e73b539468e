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

# The writer leaves out the library's timing groups that start at an output pin, such as the full adder's arc
# from its carry to its sum output (FAx1 CON to SN), so a port path through one is shorter in the view than in
# the timer (xbr_ready's setup at the slow corner, 5.6 ps, release 1.5). Each port is timed again from zero
# port delays, clock uncertainty and source latency, as the view's arcs count, and the tables that lie under the
# timer's figure are raised to it. Setup and hold keep the derates, the clock-to-output delays drop them.
set clock_of_pin {}
foreach clock [all_clocks] {
  dict set clock_of_pin [get_full_name [get_property $clock sources]] $clock
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
set view_ports {}
foreach line [split [exec python3 $flow_dir/view_mend.py ports $view_dir/$view_name.lib 2>@ stderr] \n] {
  lassign $line name direction pin
  set port [get_ports $name]
  foreach clock [all_clocks] {
    if {$direction eq "input"} {
      unset_input_delay -clock $clock $port
    } else {
      unset_output_delay -clock $clock $port
    }
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock [dict get $clock_of_pin $pin] $port
  } else {
    set_output_delay 0 -clock [dict get $clock_of_pin $pin] $port
  }
  lappend view_ports $port $direction [get_property [dict get $clock_of_pin $pin] period]
  lappend port_names($direction) $port
}
# paths from an input straight to an output are combinational arcs of the view, not setup or clock-to-output
if {[info exists port_names(input)] && [info exists port_names(output)]} {
  set_false_path -from $port_names(input) -to $port_names(output)
}
set timer_figures [open $view_dir/$view_name.timer.txt w]
foreach wanted {input output} {
  if {$wanted eq "output"} {
    unset_timing_derate
  }
  foreach {port direction period} $view_ports {
    if {$direction ne $wanted} {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      # a port held by case analysis or without a timed path reads exactly zero both ways
      if {$late == 0 && $early == 0} {
        continue
      }
      if {$direction eq "input"} {
        puts $timer_figures "[get_full_name $port] setup $edge [expr {$period - $late}]"
        puts $timer_figures "[get_full_name $port] hold $edge [expr {-$early}]"
      } else {
        puts $timer_figures "[get_full_name $port] late $edge [expr {$period - $late}]"
        puts $timer_figures "[get_full_name $port] early $edge $early"
      }
    }
  }
}
close $timer_figures
puts [exec python3 $flow_dir/view_mend.py mend $view_dir/$view_name.lib $view_dir/$view_name.timer.txt $::env(SDC_FILE)]
file delete $view_dir/$view_name.timer.txt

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
