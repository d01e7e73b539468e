source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
read_mode_constraints $::env(SDC_FILE)

# With scan_en held at 1 the open timer passes no clock edge through a clock gate and leaves the gated
# registers untimed, which the router's timer does not. Left free, scan_en shows as an input the views lack.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# one clock a clock pin, as the views are written
foreach clock [all_clocks] {
  foreach source [lrange [get_property $clock sources] 1 end] {
    set pin [get_full_name $source]
    create_clock -name [get_name $clock]_$pin -period [get_property $clock period] [get_ports $pin]
  }
}
set_propagated_clock [all_clocks]
set clock_of_pin {}
foreach clock [all_clocks] {
  dict set clock_of_pin [get_full_name [get_property $clock sources]] [get_name $clock]
}

# The model's arcs start at the clock edge on the block's pins, so the ports get delays of zero and the
# clocks neither uncertainty nor source latency. The cfg_clk window comes from the chip's own constraints.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
set ports {}
set channel [open $::env(PORT_LIST)]
while {[gets $channel line] >= 0} {
  lassign $line name direction pin
  set clock [dict get $clock_of_pin $pin]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
  lappend ports $name $direction $clock
  lappend port_names($direction) $name
}
close $channel

# Paths from an input straight to an output (the resets to the AXI4-Lite ready outputs in test mode) are
# combinational arcs of the model. They are left out here, or they would count as setup and clock-to-output.
if {[info exists port_names(input)] && [info exists port_names(output)]} {
  set_false_path -from [get_ports $port_names(input)] -to [get_ports $port_names(output)]
}

proc write_slacks {out ports wanted} {
  foreach {name direction clock} $ports {
    if {$direction ne $wanted} {
      continue
    }
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    # a port without a timed path, unread or held by case analysis, reads a slack of exactly zero both ways
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {$late == 0 && $early == 0} {
        set late 1e30
        set early 1e30
      }
      puts $out "$name $direction $clock $edge $period $late $early"
    }
  }
}

# The model folds the derates of the paths inside into its setup and hold arcs, since timing derates no
# check, and leaves its delay arcs and insertion delays without them, for the derates of the timing that reads it.
set out [open $::env(OUT_FILE) w]
write_slacks $out $ports input
unset_timing_derate
write_slacks $out $ports output
# clock insertion at the registers and memories, by clock pin
dict for {pin clock} $clock_of_pin {
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
  foreach {edge from} {rise {rise -> rise} fall {fall -> fall}} {
    set at [string first $from $text]
    if {$at < 0 || ![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} [string range $text $at end] -> early late]} {
      error "no $edge latency of $clock in: $text"
    }
    puts $out "$pin clock $clock $edge - $late $early"
  }
}
puts $out "end"
close $out
