# strap geometry shared by the pin placement and the power grid; an offset is the centre
# of the first strap of a pair from the core's edge
# M5 straps every 2.7 um keep the rails short where the VCRC logic packs its rows
set m5_strap {width 0.12 spacing 0.072 offset 0.3 pitch 2.7}
set m6_strap {width 0.288 spacing 0.096 offset 0.513 pitch 5.4}
set no_strap {width 0 spacing 0 offset 0 pitch 0}

# pin tracks that keep clear of a strap pair on the same layer
proc free_pin_tracks {from to track_offset track_pitch step strap core_origin} {
  set grid_pitch [dict get $strap pitch]
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set offset [dict get $strap offset]
  set keep_out [expr {2 * $track_pitch}]
  set band_low [expr {$offset - $width / 2 - $keep_out}]
  set band_high [expr {$offset + 1.5 * $width + $spacing + $keep_out}]
  set tracks {}
  set first [expr {int(ceil(($from - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($to - $track_offset) / $track_pitch))}]
  for {set k $first} {$k <= $last} {incr k $step} {
    set position [expr {$track_offset + $k * $track_pitch}]
    if {$grid_pitch == 0} {
      lappend tracks [format %.3f $position]
      continue
    }
    set phase [expr {fmod($position - $core_origin, $grid_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $grid_pitch}]
    }
    if {$phase >= $band_low && $phase <= $band_high} {
      continue
    }
    if {$phase - $grid_pitch >= $band_low && $phase - $grid_pitch <= $band_high} {
      continue
    }
    lappend tracks [format %.3f $position]
  }
  return $tracks
}

# instances of one master in natural order of the indices in their names
proc natural_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %06d [scan $number %d]]
  }
  return [join $key .]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [natural_key [$inst getName]] [$inst getName]]
    }
  }
  set names {}
  foreach pair [lsort -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}
