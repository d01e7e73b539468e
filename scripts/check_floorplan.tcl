set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
source flow/$level/settings.tcl
if {[info exists ::env(SETTING)] && $::env(SETTING) ne ""} {
  set [lindex $::env(SETTING) 0] [lindex $::env(SETTING) 1]
  puts "setting changed: $::env(SETTING)"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [lsort [glob -nocomplain $platform_dir/lef/fake*.lef]] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# ": first; second; ..." of a failing item's findings, or nothing
proc listed {items {last 9}} {
  if {![llength $items]} {
    return ""
  }
  return ": [join [lrange $items 0 $last] {; }]"
}

proc um {value} {
  global unit
  return [format %.3f [expr {double($value) / $unit}]]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# specification
set layer_limit [dict get {ipp_port M6 shiyan_ipp M7} $level]
set chain_count [dict get {ipp_port 8 shiyan_ipp 4} $level]
set channel_limit 12.0
set utilization_tolerance 2.0

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists utilization_target]} {
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of %.0f um2, target %.1f%% within %.1f" $utilization $core_area $utilization_target $utilization_tolerance]
} else {
  puts [format "note utilization: %.1f%% of %.0f um2, no target at this level" $utilization $core_area]
}

# macros: inside the core, apart, placed firm, pins facing inward
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend bad "$name not fixed"
  }
  set orient [$inst getOrient]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "ipp_port"} {
    if {$orient ne "R0"} {
      lappend bad "$name $orient, partitions stand in R0"
    }
  } else {
    # every memory has its pins on its west edge in R0
    set expected [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle ? "MY" : "R0"}]
    if {$orient ne $expected} {
      lappend bad "$name $orient, pins would face outward ($expected faces inward)"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict [expr {[llength $bad] == 0}] macros "[llength $macros] macros[listed $bad]"

# keep-outs: no cell within the halo of a macro
set halo_dx [expr {round($halo_x * $unit) - 1}]
set halo_dy [expr {round($halo_y * $unit) - 1}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo_dx && [$m xMin] - $halo_dx < [$c xMax] && \
        [$c yMin] < [$m yMax] + $halo_dy && [$m yMin] - $halo_dy < [$c yMax]} {
      lappend intruders "[$inst getName] at [$macro getName]"
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells within $halo_x x $halo_y um of a macro[listed $intruders 4]"

# channels between partitions
if {$level eq "shiyan_ipp"} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ipp_port"} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  set widths {}
  set bad {}
  for {set k 1} {$k < [llength $row]} {incr k} {
    set west [lindex $row [expr {$k - 1}] 1]
    set east [lindex $row $k 1]
    set width [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $unit}]
    lappend widths [format %.3f $width]
    if {$width > $channel_limit || $width < 0} {
      lappend bad "[$west getName] to [$east getName]"
    }
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
      lappend bad "[$east getName] out of the row"
    }
  }
  set names [lmap entry $row {[lindex $entry 1] getName}]
  if {$names ne [lsort -dictionary $names]} {
    lappend bad "order west to east is $names"
  }
  verdict [expr {[llength $row] == 4 && [llength $bad] == 0}] channels \
    "[llength $row] partitions, channels [join $widths {, }] um, at most $channel_limit[listed $bad end]"
}

# pin sides and layers
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
if {$level eq "ipp_port"} {
  set sides {
    lnk_* south crd_* south xbr_* north upd_in_* east sts_out_* east upd_out_* west sts_in_* west
    core_clk north rst_n north scan_* north
  }
} else {
  set sides {lnk* south crd* south xbr* north * east}
}
set bad {}
set counts {south 0 north 0 east 0 west 0 inside 0}
set highest 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
  set edge [edge_of $bterm]
  dict incr counts $edge
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {$edge ne $side} {
        lappend bad "$name on $edge, not $side"
      }
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
}
verdict [expr {[llength $bad] == 0}] pin-sides \
  "south [dict get $counts south], north [dict get $counts north], east [dict get $counts east], west [dict get $counts west][listed $bad]"

# the update and status chains cross each channel straight
if {$level eq "ipp_port"} {
  set bad {}
  set pairs 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^upd_in_} $name upd_out_ mate] && ![regsub {^sts_out_} $name sts_in_ mate]} {
      continue
    }
    set other [$block findBTerm $mate]
    if {$other eq "NULL"} {
      lappend bad "$name has no $mate"
      continue
    }
    incr pairs
    set a [$bterm getBBox]
    set b [$other getBBox]
    if {[$a yMin] != [$b yMin] || [$a yMax] != [$b yMax]} {
      lappend bad "$name at [um [$a yMin]], $mate at [um [$b yMin]]"
    }
  }
  verdict [expr {$pairs > 0 && [llength $bad] == 0}] chain-heights \
    "$pairs east and west pins at equal heights[listed $bad 4]"
}

# routing layers: the flow's setting, the pins and any signal wire stay at or below the level's top layer,
# and M8 and M9 carry supply only
set limit [layer_number $layer_limit]
set bad {}
if {[layer_number $top_routing_layer] > $limit} {
  lappend bad "the flow routes up to $top_routing_layer"
}
if {[layer_number [lindex [split $signal_layers -] 1]] > $limit} {
  lappend bad "signal layers $signal_layers"
}
if {$highest > $limit} {
  lappend bad "a pin on M$highest"
}

# signal wiring as the DEF writes it: layers, and the x of every M7 segment or M7 via
set wires {highest 0 routed 0 m7_x {}}
set channel [open $::env(DEF_FILE)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {![regexp {(?:ROUTED|FIXED|COVER|NEW) (M[0-9]+) (.*)$} $line -> layer rest]} {
    continue
  }
  if {[regexp {ROUTED} $line]} {
    dict incr wires routed
  }
  set number [layer_number $layer]
  set on_m7 [expr {$layer eq "M7"}]
  if {[regexp -nocase {via[^ ]*(6_?7|7_?8)} $rest]} {
    set on_m7 1
    set number [expr {max($number, 8)}]
  } elseif {[regexp -nocase {(via|VIA)} $rest]} {
    incr number
  }
  if {$number > [dict get $wires highest]} {
    dict set wires highest $number
  }
  if {!$on_m7} {
    continue
  }
  set x ""
  foreach {all px} [regexp -all -inline {\( ([0-9*-]+) [0-9*-]+} $rest] {
    if {$px ne "*"} {
      set x $px
    }
    if {$x ne ""} {
      dict lappend wires m7_x $x
    }
  }
}
close $channel
if {[dict get $wires highest] > $limit} {
  lappend bad "a signal wire reaches M[dict get $wires highest]"
}
verdict [expr {[llength $bad] == 0}] routing-layers \
  "signal layers $signal_layers, top layer $top_routing_layer, limit $layer_limit, [dict get $wires routed] routed nets[listed $bad 4]"

# M7 at the top: one track in three free over the whole outline, supply only in minimum-width via landings off
# the free track, M8 and M9 for supply alone
if {$level eq "shiyan_ipp"} {
  set m7 [$tech findLayer M7]
  set pitch [expr {round($m7_reserved_pitch * $unit)}]
  set reserved [expr {round($m7_reserved_offset * $unit)}]
  set track_pitch [$m7 getPitchX]
  set min_width [$m7 getWidth]
  set spacing [$m7 getSpacing]
  set grid [$block findTrackGrid $m7]
  set tracks [$grid getGridX]
  set bad {}
  set present {}
  foreach x $tracks {
    dict set present $x 1
    if {($x - $reserved) % $pitch == 0} {
      lappend bad "a track at [um $x]"
    }
  }
  set first [lindex [lsort -integer $tracks] 0]
  set missing 0
  for {set x [expr {$first % $track_pitch}]} {$x < [$die xMax]} {incr x $track_pitch} {
    if {($x - $reserved) % $pitch != 0 && ![dict exists $present $x]} {
      incr missing
    }
  }
  if {$missing} {
    lappend bad "$missing free tracks missing"
  }
  verdict [expr {[llength $bad] == 0}] m7-tracks \
    "[llength $tracks] of [expr {[$die dx] / $track_pitch}] M7 tracks, none at [um $reserved] + k [um $pitch][listed $bad 4]"

  # keep clear of the free track by the layer's spacing
  proc clear_of_reserved {x1 x2} {
    global reserved pitch min_width spacing
    set middle [expr {($x1 + $x2) / 2}]
    set nearest [expr {$reserved + round(double($middle - $reserved) / $pitch) * $pitch}]
    set keep [expr {$min_width / 2 + $spacing}]
    return [expr {$x2 <= $nearest - $keep || $x1 >= $nearest + $keep}]
  }
  set landings 0
  set bad {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] center_x center_y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $m7} {
              continue
            }
            set x1 [expr {$center_x + [$box xMin]}]
            set x2 [expr {$center_x + [$box xMax]}]
            if {$x2 - $x1 > $min_width || ![clear_of_reserved $x1 $x2]} {
              lappend bad "[$net getName] via [$via getName] at [um $center_x] [um $center_y]"
            }
          }
          continue
        }
        if {[$sbox getTechLayer] eq $m7} {
          incr landings
          set x1 [$sbox xMin]
          set x2 [$sbox xMax]
          if {$x2 - $x1 > $min_width || [$sbox getDY] > 4 * $min_width || ![clear_of_reserved $x1 $x2]} {
            lappend bad "[$net getName] M7 shape [um $x1] [um [$sbox yMin]] [um $x2] [um [$sbox yMax]]"
          }
        }
      }
    }
  }
  foreach x [dict get $wires m7_x] {
    if {![clear_of_reserved [expr {$x - $min_width / 2}] [expr {$x + $min_width / 2}]]} {
      lappend bad "a signal on the free track at [um $x]"
    }
  }
  verdict [expr {[llength $bad] == 0}] m7-use \
    "$landings supply landings, [llength [dict get $wires m7_x]] signal points on M7[listed $bad 4]"

  set bad {}
  foreach layer_name {M8 M9} {
    set layer [$tech findLayer $layer_name]
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] isSpecial]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend bad "pin [$bterm getName] on $layer_name"
          }
        }
      }
    }
  }
  if {[dict get $wires highest] >= 8} {
    lappend bad "a signal wire on M[dict get $wires highest]"
  }
  verdict [expr {[llength $bad] == 0}] supply-only-m8-m9 \
    "no signal pin or wire on M8 or M9[listed $bad 4]"
}

# scan chains: scan_in to scan_out through scan flops, buffers and inverters, every scan flop on one chain,
# every other flop excluded by name
proc next_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set on_chain {}
set lengths {}
set bad {}
set found_chains 0
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend bad "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        set ended "a loop at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ended "an open output at [$inst getName]"
      }
    } elseif {[llength $flops] == 0 && [lsearch -index 1 $ports "scan_out\\\[$chain\\\]"] >= 0} {
      set ended ok
    } else {
      set ended "[llength $flops] next flops and ports [lmap p $ports {lindex $p 1}]"
    }
  }
  if {$ended eq "ok" && $length > 0} {
    incr found_chains
    lappend lengths $length
  } else {
    lappend bad "chain $chain after $length flops: $ended"
  }
}
set stray {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master_name]} {
    if {![dict exists $on_chain $name]} {
      lappend stray "$name off every chain"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set allowed 0
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend stray "$name is no scan flop"
    }
  }
}
set bad [concat $bad [lrange $stray 0 9]]
if {$found_chains != $scan_chains || $scan_chains != $chain_count} {
  lappend bad "the flow stitches $scan_chains chains and the specification asks $chain_count"
}
verdict [expr {[llength $bad] == 0 && [llength $stray] == 0}] scan-chains \
  "$found_chains chains of [join $lengths {, }] flops, [llength $stray] flops off the chains[listed $bad]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
