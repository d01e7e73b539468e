set platform_dir $::env(PLATFORM_DIR)
source flow/shiyan_ipp/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [lsort [glob $platform_dir/lef/fake*.lef]] {
  read_lef $lef
}
foreach lef $::env(EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set offset [expr {round($m7_reserved_offset * $unit)}]
if {[info exists ::env(RESERVED_SHIFT)]} {
  set offset [expr {$offset + round($::env(RESERVED_SHIFT) * $unit)}]
  puts "reserved tracks shifted by $::env(RESERVED_SHIFT) um"
}
set pitch [expr {round($m7_reserved_pitch * $unit)}]

# A shape keeps clear of a reserved track when it stays a spacing away from a minimum-width wire on it.
set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
proc on_reserved {x1 x2} {
  global offset pitch keep
  set k [expr {int(floor(double($x1 - $keep - $offset) / $pitch)) + 1}]
  set center [expr {$offset + $k * $pitch}]
  return [expr {$center < $x2 + $keep}]
}

proc um {value} {
  global unit
  return [format %.3f [expr {double($value) / $unit}]]
}

# M7 boxes of a via placed with its bounding box at the shape's
proc via_m7_boxes {via x_min y_min} {
  global m7
  set boxes [$via getBoxes]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set found {}
  foreach box $boxes {
    if {[$box getTechLayer] eq $m7} {
      lappend found [list [expr {$x_min - $left + [$box xMin]}] [expr {$x_min - $left + [$box xMax]}] \
        [expr {$y_min - $bottom + [$box yMin]}]]
    }
  }
  return $found
}

set checked 0
set bad {}
proc judge {net_name x1 x2 y what} {
  global checked bad
  incr checked
  if {[on_reserved $x1 $x2]} {
    lappend bad "$net_name $what at x [um $x1] to [um $x2], y [um $y]"
  }
}

# signal wiring, segments and vias
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [via_m7_boxes $via [$shape xMin] [$shape yMin]] {
          judge [$net getName] [lindex $box 0] [lindex $box 1] [lindex $box 2] "via [$via getName]"
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        judge [$net getName] [$shape xMin] [$shape xMax] [$shape yMin] "M7 wire"
      }
    }
  }
}
set signal_shapes $checked

# supply wiring: straps, landings and via stacks
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [via_m7_boxes $via [$sbox xMin] [$sbox yMin]] {
          judge [$net getName] [lindex $box 0] [lindex $box 1] [lindex $box 2] "via [$via getName]"
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        judge [$net getName] [$sbox xMin] [$sbox xMax] [$sbox yMin] "M7 shape"
      }
    }
  }
}

# pins of the block on M7
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        judge [$bterm getName] [$box xMin] [$box xMax] [$box yMin] "pin"
      }
    }
  }
}

set label "[file tail $::env(DEF_FILE)]: $signal_shapes signal and [expr {$checked - $signal_shapes}] supply and pin shapes on M7"
if {!$signal_shapes} {
  puts "FAIL m7-tracks $label: no routed M7 signal shape, so nothing was proved"
  exit 1
}
if {[llength $bad]} {
  puts "FAIL m7-tracks $label, [llength $bad] on a reserved track: [join [lrange $bad 0 9] {; }]"
  exit 1
}
puts "PASS m7-tracks $label, none within [um $keep] um of a track at [um $offset] + k [um $pitch] um"
