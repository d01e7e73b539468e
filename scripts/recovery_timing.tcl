# per-cell setup slack, or the worst hold path through each hold cell, of one routed level
source [file join [file dirname [info script]] hold_classes.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner
read_mode_constraints $::env(SDC_FILE)

# the shift paths through gated registers need scan_en free, as in the flat timing
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $::env(SPEF_FILE)
if {[catch {unannotated_loaded_drivers} missing] || [llength $missing]} {
  puts "Error: recovery-timing: drivers without parasitics: [lrange $missing 0 4]"
  exit 1
}

set out [open $::env(OUT_FILE) w]
proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.2f $value]
}

# the tests of hold_classes.tcl, in its order, for one cell
proc hold_class {inst} {
  set source [source_of $inst]
  set loads [loads_of $inst]
  if {$source eq "port"} {
    return "from a block input"
  } elseif {"port" in $loads} {
    return "to a block output"
  } elseif {"scan" in $loads} {
    return "scan hop"
  } elseif {"memory" in $loads} {
    return "memory input"
  } elseif {"partition" in $loads} {
    return "into a partition"
  } elseif {$source eq "block"} {
    return "out of a partition or memory"
  }
  return "register to register"
}

proc clock_net {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return "-"
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {[llength $net] ? [get_full_name $net] : "-"}]
}

# worst slack over every pin of a standard cell is the worst path through it
if {$::env(REPORT) eq "setup"} {
  puts $out "instance\tcell\tsetup_slack_ps"
  set count 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts $out "[get_full_name $inst]\t$master\t[picoseconds $worst]"
    incr count
  }
  close $out
  puts "recovery-timing: setup slack of $count cells, $mode $corner"
  exit 0
}

# registers' mean clock arrival, the reference of the port delays
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e20} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out "# registers' mean clock arrival [format %.2f $mean] ps over [llength $arrivals] clock pins, $mode $corner"

# the worst hold path through each hold cell, with the delay of the hold cells on it
puts $out [join {instance cell class pin_slack_ps path_slack_ps hold_delay_ps hold_cells startpoint endpoint \
  launch_clock_ps capture_clock_ps launch_clock_net capture_clock_net endpoint_slack_ps} "\t"]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(eco_)?hold[0-9]+$} $name]} {
    continue
  }
  set class [hold_class $inst]
  set output [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    puts $out [join [list $name [[$inst getMaster] getName] $class - - - - - - - - - - -] "\t"]
    incr count
    continue
  }
  set path [lindex $paths 0]
  set hold_delay 0.0
  set hold_cells 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {[regexp {^(eco_)?hold[0-9]+$} $owner] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      incr hold_cells
    }
    set previous $arrival
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch ""
  set launch_net "-"
  set launch_cell [get_cells -quiet -of_objects $start]
  if {[llength $launch_cell]} {
    foreach pin [get_pins -of_objects $launch_cell] {
      if {[get_property $pin is_register_clock]} {
        set launch [get_property $pin arrival_min_rise]
        set launch_net [clock_net $pin]
      }
    }
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture ""
  set capture_net "-"
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [get_property $capture_pin arrival_max_rise]
    set capture_net [clock_net $capture_pin]
  }
  puts $out [join [list $name [[$inst getMaster] getName] $class [picoseconds [get_property $output slack_min]] \
    [picoseconds [get_property $path slack]] [format %.2f $hold_delay] $hold_cells [get_full_name $start] \
    [get_full_name $end] [picoseconds $launch] [picoseconds $capture] $launch_net $capture_net \
    [picoseconds [get_property $end slack_min]]] "\t"]
  incr count
}
close $out
puts "recovery-timing: hold paths of $count hold cells, $mode $corner"
