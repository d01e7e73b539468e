# pins by query, in bus order
proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [list [natural_key [$bterm getName]] [$bterm getName]]
    }
  }
  set names {}
  foreach pair [lsort -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# spread the ports evenly over the free tracks, in order
proc spread_pins {ports tracks layer edge} {
  global die_width die_height
  set count [llength $ports]
  set free [llength $tracks]
  if {$free < 2 * $count} {
    error "$count pins need [expr {2 * $count}] free $layer tracks on the $edge edge, found $free"
  }
  set index 0
  foreach port $ports {
    set track [lindex $tracks [expr {$count == 1 ? $free / 2 : round($index * ($free - 1.0) / ($count - 1))}]]
    switch $edge {
      south { set location [list $track 0] }
      north { set location [list $track $die_height] }
      west { set location [list 0 $track] }
      east { set location [list $die_width $track] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
