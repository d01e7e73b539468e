source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner
read_flat_design $::env(SDC_FILE)
set label "$mode $corner"

# a pin's late arrival, and the leaf pin inside a partition that a pin of it feeds
proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc inner_load {pin_name} {
  set instance [lindex [split $pin_name /] 0]
  foreach load [get_pins -of_objects [get_nets $pin_name] -filter "direction == input"] {
    if {[string match $instance/* [get_full_name $load]] && [get_property $load is_hierarchical] == 0} {
      return $load
    }
  }
  error "no leaf pin behind $pin_name"
}

# each partition's clock trunk, from the first cell behind its pin back to the clock port: wire and cell delay,
# the cells, and the arrival at the first cell, which holds the constraints' driving cell at the port
proc trunk {pin_name} {
  set load [inner_load $pin_name]
  set net [get_nets -of_objects [get_pins $pin_name]]
  set wire 0.0
  set cells 0.0
  set entry 0.0
  set names {}
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set entry [late $load]
      break
    }
    set wire [expr {$wire + [late $load] - [late $driver]}]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set cells [expr {$cells + [late $driver] - [late $input]}]
    lappend names [get_property $cell ref_name]
    set load $input
    set net [get_nets -of_objects $input]
  }
  return [list $entry $wire $cells $names]
}

foreach inst [get_cells -filter "ref_name == ipp_port" *] {
  set name [get_full_name $inst]
  lassign [trunk $name/core_clk] entry wire cells names
  puts [format "trunk %s %s: first cell inside at %.1f ps, of it %.1f ps to the first cell of the top, wire %.1f ps and cells %.1f ps: %s" \
    $label $name [late [inner_load $name/core_clk]] $entry $wire $cells [join $names {, }]]
}

# the top's cells that drive the partitions' link and xbr_ready pins, with the slew at the pin
foreach pattern {lnk* xbr_ready} {
  set drivers {}
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins u_port*/$pattern] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict incr drivers [get_property [get_cells -of_objects $driver] ref_name]
    set slew [get_property [inner_load [get_full_name $pin]] slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "pins %s %s: drivers %s; worst slew %.1f ps at %s" $label $pattern $drivers $worst $worst_pin]
}
