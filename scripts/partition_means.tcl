source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner

set partitions [read_flat_design $::env(SDC_FILE)]
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

set label "partition-means $mode $corner"
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "FAIL $label: $missing"
  exit 1
}
if {[llength $missing]} {
  puts "FAIL $label: [llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {; }]"
  exit 1
}

# register clock arrivals by group
# The arrival is the midpoint of the early and late rise arrival, which takes out the derate and is the
# figure the clock tree stage balances. Memory clock pins are left out: they are no registers, and their
# taps clock them ahead of the registers on purpose.
set limit [expr {[info exists ::env(OFFSET_LIMIT)] ? $::env(OFFSET_LIMIT) : 5}]
set names [lmap inst $partitions {get_full_name $inst}]
set arrivals [dict create top {}]
foreach name $names {
  dict set arrivals $name {}
}
set unread {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {[get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {$group ni $names} {
    set group top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    lappend unread $name
    continue
  }
  dict lappend arrivals $group [expr {($early + $late) / 2}]
}

# offsets from the top mean
set failures {}
if {[llength $partitions] != 4} {
  lappend failures "[llength $partitions] partition instances, the block has four"
}
if {[llength $unread]} {
  lappend failures "[llength $unread] register clock pins without an arrival: [join [lrange $unread 0 4] {; }]"
}
set means {}
dict for {group values} $arrivals {
  if {![llength $values]} {
    lappend failures "no registers in $group"
    continue
  }
  dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
if {[dict exists $means top]} {
  set top_mean [dict get $means top]
  puts [format "%s: top %d registers, mean %.1f ps" $label [llength [dict get $arrivals top]] $top_mean]
  foreach name $names {
    if {![dict exists $means $name]} {
      continue
    }
    set offset [expr {[dict get $means $name] - $top_mean}]
    puts [format "%s: %s %d registers, mean %.1f ps, %+.1f ps from the top" $label $name \
      [llength [dict get $arrivals $name]] [dict get $means $name] $offset]
    if {abs($offset) > $limit} {
      lappend failures [format "%s at %+.1f ps, over the %s ps limit" $name $offset $limit]
    }
  }
}

if {[llength $failures]} {
  puts "FAIL $label: [join $failures {; }]"
  exit 1
}
puts "PASS $label: every partition within $limit ps of the top"
