set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
# the failing cases point this at an edited copy of the flow
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set known [info vars]
source $flow_dir/$level/settings.tcl
if {[info exists ::env(SETTING)] && $::env(SETTING) ne ""} {
  set [lindex $::env(SETTING) 0] [lindex $::env(SETTING) 1]
  puts "setting changed: $::env(SETTING)"
}
set settings {}
foreach name [info vars] {
  if {[lsearch -exact $known $name] < 0 && $name ne "known"} {
    dict set settings $name [set $name]
  }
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
set tech [ord::get_db_tech]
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
  if {![regexp {^M([1-9])$} $name -> number]} {
    error "$name is no routing layer"
  }
  return $number
}

# "M2-M6" as {2 6}
proc layer_range {text} {
  if {![regexp {^(M[1-9])-(M[1-9])$} $text -> low high] || [layer_number $low] > [layer_number $high]} {
    error "$text is no layer range"
  }
  return [list [layer_number $low] [layer_number $high]]
}

# specification
set layer_limit [dict get {ipp_port M6 shiyan_ipp M7} $level]
set chain_count [dict get {ipp_port 8 shiyan_ipp 4} $level]
set channel_limit 12.0
set utilization_tolerance 2.0

# Routing layers as the flow sets them. The placed design holds no routed wire, so the wiring itself is left
# to the sign-off routing check (top_layer, top_supply_layer) and the M7 track check on the final layout.
set limit [layer_number $layer_limit]
set bad {}
if {[catch {
  set signal [layer_range $signal_layers]
  set clock [layer_range $clock_layers]
  set top [layer_number $top_routing_layer]
  if {$top > $limit} {
    lappend bad "top routing layer $top_routing_layer"
  }
  if {[lindex $signal 1] > $top} {
    lappend bad "signal layers $signal_layers above the top routing layer"
  }
  if {[lindex $clock 0] < [lindex $signal 0] || [lindex $clock 1] > [lindex $signal 1]} {
    lappend bad "clock layers $clock_layers outside the signal layers"
  }
  set supply [layer_number $supply_pin_layer]
  if {$supply > $limit && !($level eq "shiyan_ipp" && $supply >= 8)} {
    lappend bad "supply pins on $supply_pin_layer"
  }
} message]} {
  lappend bad $message
}

# one M7 track in three is the chip's
if {$level eq "shiyan_ipp"} {
  set m7 [$tech findLayer M7]
  set track_pitch [$m7 getPitchX]
  set db_unit [$tech getDbUnitsPerMicron]
  set pitch [expr {round($m7_reserved_pitch * $db_unit)}]
  if {$pitch != 3 * $track_pitch} {
    lappend bad "reserved M7 pitch $m7_reserved_pitch um, not three tracks of [expr {double($track_pitch) / $db_unit}] um"
  }
}
verdict [expr {[llength $bad] == 0}] routing-layers \
  "signal $signal_layers, clock $clock_layers, top layer $top_routing_layer, supply pins $supply_pin_layer, limit $layer_limit[listed $bad 4]"

# Every routing command of the level's stages is run again with its arguments substituted from the settings and
# recorded. A variable that is no setting stands in as <name>, so a layer that does not follow from the settings
# fails rather than pass unread.
set recorder [interp create]
dict for {name value} $settings {
  $recorder eval [list set $name $value]
}
$recorder eval {
  set found {}
  proc record {command arguments} {
    global found
    lappend found [list $command $arguments]
  }
  foreach command {set_routing_layers detailed_route set_global_routing_layer_adjustment} {
    proc $command args "record $command \$args"
  }
}
set bad {}
set commands 0
set routed 0
# the level's stage scripts and the shared ones, or the scripts that STAGE_SCRIPTS names, for a release whose
# stages come from more than one folder
if {[info exists ::env(STAGE_SCRIPTS)] && $::env(STAGE_SCRIPTS) ne ""} {
  set scripts [lsort [regexp -all -inline {\S+} $::env(STAGE_SCRIPTS)]]
  foreach script $scripts {
    if {![file exists $script]} {
      lappend bad "$script: no such stage script"
    }
  }
  set scripts [lsearch -all -inline -not -exact [lmap script $scripts {expr {[file exists $script] ? $script : ""}}] ""]
} else {
  set scripts [lsort [concat [glob $flow_dir/$level/*.tcl] [glob $flow_dir/common/*.tcl]]]
}
foreach script $scripts {
  set channel [open $script]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set file [file tail $script]
  set sets_layers 0
  # depth of braces within a procedure's body, whose routing commands run after the calling stage set its layers
  set proc_depth 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    set command [lindex [split $line] 0]
    if {$command eq "proc" || $proc_depth > 0} {
      if {![string match "#*" $line]} {
        incr proc_depth [expr {[regexp -all "\\\{" $line] - [regexp -all "\\\}" $line]}]
      }
      set in_proc 1
    } else {
      set in_proc 0
    }
    if {[lsearch -exact {global_route detailed_route clock_tree_synthesis} $command] >= 0 && !$sets_layers && !$in_proc} {
      lappend bad "$file: $command before set_routing_layers"
    }
    # a list of a routing command's options, which the command takes by expansion
    if {$command eq "set" && [regexp -- {-(top|bottom)_routing_layer} $line]} {
      foreach name [regexp -all -inline -- {\$[A-Za-z_][A-Za-z0-9_]*} $line] {
        set name [string range $name 1 end]
        if {![dict exists $settings $name]} {
          $recorder eval [list set $name <$name>]
        }
      }
      if {[catch {$recorder eval $line} message]} {
        lappend bad "$file: options of a routing command not read ($message)"
      }
      continue
    }
    if {[lsearch -exact {set_routing_layers detailed_route set_global_routing_layer_adjustment} $command] < 0} {
      continue
    }
    incr commands
    foreach name [regexp -all -inline -- {\$[A-Za-z_][A-Za-z0-9_]*} $line] {
      set name [string range $name 1 end]
      if {![dict exists $settings $name] && ![$recorder eval [list info exists $name]]} {
        $recorder eval [list set $name <$name>]
      }
    }
    $recorder eval {set found {}}
    if {[catch {$recorder eval $line} message]} {
      lappend bad "$file: $command not read ($message)"
      continue
    }
    set arguments [lindex [$recorder eval {set found}] 0 1]
    switch $command {
      set_routing_layers {
        set sets_layers 1
        set options {-signal -clock}
      }
      detailed_route {
        incr routed
        set options {-bottom_routing_layer -top_routing_layer}
      }
      default {
        set options {}
        set arguments [list -layers [lindex $arguments 0]]
        lappend options -layers
      }
    }
    foreach option $options {
      set index [lsearch -exact $arguments $option]
      if {$index < 0} {
        lappend bad "$file: $command without $option"
        continue
      }
      set value [lindex $arguments [expr {$index + 1}]]
      if {[catch {
        set range [expr {[string match *-* $value] ? [layer_range $value] : [list [layer_number $value] [layer_number $value]]}]
      }]} {
        lappend bad "$file: $command $option $value does not follow from the settings"
      } elseif {[lindex $range 1] > $limit} {
        lappend bad "$file: $command $option $value"
      }
    }
  }

  # the top's route stage closes the reserved tracks to its own router
  if {$level eq "shiyan_ipp" && [regexp {\ndetailed_route } $text] &&
      !([regexp {dbObstruction_create \$block \$m7 } $text] && [string match {*$m7_reserved_offset*} $text] &&
        [string match {*$m7_reserved_pitch*} $text])} {
    lappend bad "$file: routes without obstructing the reserved M7 tracks"
  }
}
interp delete $recorder
if {!$routed} {
  lappend bad "no stage runs detailed_route"
}
verdict [expr {[llength $bad] == 0}] stage-layers \
  "$commands routing commands in [llength $scripts] stage scripts, $routed detailed routes, limit $layer_limit[listed $bad 4]"

# the placed design
if {![info exists ::env(DEF_FILE)] || $::env(DEF_FILE) eq ""} {
  puts "FAIL placed-design: no DEF_FILE, so only the settings were judged"
  puts "$passed passed, [incr failed] failed"
  exit 1
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core
# Where a routed DEF stands in for the placed one, UTILIZATION_SKIP names the cells that the clock tree and
# hold repair added, which the placed target does not count. They are still held to the keep-outs.
set skip_patterns [expr {[info exists ::env(UTILIZATION_SKIP)] ? $::env(UTILIZATION_SKIP) : {}}]
set cell_area 0.0
set skipped_area 0.0
set skipped 0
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
    lappend cells $inst
    set counted 1
    foreach pattern $skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set counted 0
        break
      }
    }
    if {$counted} {
      set cell_area [expr {$cell_area + $area}]
    } else {
      set skipped_area [expr {$skipped_area + $area}]
      incr skipped
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $skip_patterns]} {
  puts [format "note utilization: %d cells of %.0f um2 left out (%s), %.1f%% with them" $skipped $skipped_area \
    [join $skip_patterns {, }] [expr {$utilization + 100.0 * $skipped_area / $core_area}]]
}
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
verdict [expr {[llength $macros] > 0 && [llength $bad] == 0}] macros "[llength $macros] macros[listed $bad]"

# keep-outs: no cell within the halo of a macro
set halo_dx [expr {round($halo_x * $unit) - 1}]
set halo_dy [expr {round($halo_y * $unit) - 1}]
set intruders {}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    lappend intruders "[$inst getName] unplaced"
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
  "[expr {[llength $intruders] - $unplaced}] cells within $halo_x x $halo_y um of a macro, $unplaced unplaced[listed $intruders 4]"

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
set used {}
set pins 0
set highest 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set edge [edge_of $bterm]
  dict incr counts $edge
  set matched 0
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set matched 1
      dict set used $pattern 1
      if {$edge ne $side} {
        lappend bad "$name on $edge, not $side"
      }
      break
    }
  }
  if {!$matched} {
    lappend bad "$name has no side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
}
foreach {pattern side} $sides {
  if {![dict exists $used $pattern]} {
    lappend bad "no pin matches $pattern"
  }
}
verdict [expr {$pins > 0 && [llength $bad] == 0}] pin-sides \
  "$pins pins, south [dict get $counts south], north [dict get $counts north], east [dict get $counts east], west [dict get $counts west][listed $bad]"
verdict [expr {$pins > 0 && $highest <= $limit}] pin-layers "highest signal pin on M$highest, limit $layer_limit"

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

# M7 at the top: one track in three free over the whole outline, supply only in minimum-width via landings off
# the free track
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
  verdict [expr {$landings > 0 && [llength $bad] == 0}] m7-use "$landings supply landings on M7[listed $bad 4]"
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
