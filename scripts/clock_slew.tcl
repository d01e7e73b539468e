source [file join [file dirname [info script]] timing_setup.tcl]
set label "$::env(DESIGN) $mode $corner"

# limits that the constraints set on clock paths, in the file and in the project's constraints that it sources
proc clock_limit_lines {file} {
  set channel [open $file]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      lappend lines {*}[clock_limit_lines $inner]
    } elseif {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      lappend lines $line
    }
  }
  return $lines
}
set lines [clock_limit_lines $::env(SDC_FILE)]
if {![llength $lines]} {
  puts "FAIL clock-slew $label: the constraints set no slew limit on clock paths"
  exit 1
}

read_corner_libraries $corner
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_mode_constraints $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "FAIL clock-slew $label: $missing"
  exit 1
}
if {[llength $missing]} {
  puts "FAIL clock-slew $label: [llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {; }]"
  exit 1
}

# each limit by clock, the tightest where several apply; the constraint lines run again with their objects
# evaluated in this session
set limits {}
proc record_limit {args} {
  global limits
  set value ""
  set clocks {}
  foreach word $args {
    if {[string match -* $word]} {
      continue
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      set clocks [concat $clocks [get_clocks $word]]
    }
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $limits $name] || [dict get $limits $name] > $value} {
      dict set limits $name $value
    }
  }
}
foreach line $lines {
  eval [regsub {^\s*set_max_transition} $line record_limit]
}
if {![dict size $limits]} {
  puts "FAIL clock-slew $label: the clock-path limits name no clock of the design"
  exit 1
}

# every pin that a limited clock reaches as a clock: tree cells, gates, muxes and clock pins; a clock port
# shares its net with the first of these
set checked 0
set worst {}
set over {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    incr checked
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {$slew > [dict get $limits $name]} {
      lappend over [format "%s %.1f ps on %s" [get_full_name $pin] $slew $name]
    }
  }
}
dict for {name entry} $worst {
  puts [format "%s: %s worst clock slew %.1f ps at %s, limit %s ps" $label $name {*}$entry [dict get $limits $name]]
}
set unreached {}
foreach name [dict keys $limits] {
  if {![dict exists $worst $name]} {
    lappend unreached $name
  }
}
if {[llength $unreached]} {
  puts "FAIL clock-slew $label: no pin of the limited clocks [join $unreached {, }] was found"
  exit 1
}
if {[llength $over]} {
  puts "FAIL clock-slew $label: [llength $over] of $checked clock pins over the limit: [join [lrange $over 0 9] {; }]"
  exit 1
}
puts "PASS clock-slew $label: $checked clock pins within the limit"
