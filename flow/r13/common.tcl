# Procedures of release 1.3's own stages, beside the common procedures that every release uses, some of which
# they take the place of (the specification, Release 1.3 and Release 1.3.1).

# the scenes that every check of a stage reads, both corners of both modes
set ::scenes {slow fast shift_slow shift_fast}

# clock pins of the memories, which are the blocks other than a partition
proc memory_clock_iterms {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "ipp_port"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# worst rising and falling slew at a pin at a scene
proc pin_slew {pin_name scene} {
  set_scene $scene
  set pin [get_pins $pin_name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set_scene slow
  return $slew
}

# clock pins of each memory, by instance
proc memory_clock_pins {} {
  set memories {}
  foreach iterm [memory_clock_iterms] {
    dict lappend memories [[$iterm getInst] getName] $iterm
  }
  return $memories
}

proc pins_center {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A tap buffer at a group of memory clock pins, fed from the tree one to three levels above the leaves that
# drove them: of these, the feed and cell that clock the group's latest pin earliest, but no pin more than
# `advance` ps ahead of the registers' mean at the slow corner, every pin at least 5 ps earlier than on its leaf
# and at least `fast_advance` ps ahead of the mean at the fast corner, with every clock slew that the tap touches
# under `slew_limit`. Returns the tap's name, or an empty string where no feed serves, and the pins go back to
# their leaves. A tree buffer left without loads is removed.
proc tap_memory_clocks {group number means advance fast_advance slew_limit tap_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $means slow_mean fast_mean
  set leaves {}
  set starts {}
  set feeds {}
  foreach iterm $group {
    set name [iterm_name $iterm]
    set leaf [$iterm getNet]
    dict set leaves $name $leaf
    dict set starts $name [list [expr {[clock_midpoint $name slow] - $slow_mean}] \
      [expr {[clock_midpoint $name fast] - $fast_mean}]]
    set net $leaf
    for {set level 0} {$level < 3} {incr level} {
      set buffer [net_driver $net]
      if {$buffer eq "NULL" || ![is_repeater $buffer]} {
        break
      }
      set net [[input_of $buffer] getNet]
      if {[lsearch -exact $feeds $net] < 0} {
        lappend feeds $net
      }
    }
  }
  lassign [pins_center $group] x y
  set tap [odb::dbInst_create $block [$db findMaster [lindex $tap_cells 0]] memory_clock_tap_$number]
  # the net takes a name of its own, since parasitics name nets and instances in one map
  set tap_net [odb::dbNet_create $block memory_clock_feed_$number]
  $tap_net setSigType CLOCK
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set pins [lmap iterm $group {iterm_name $iterm}]
  set best {}
  foreach feed $feeds {
    foreach cell $tap_cells {
      if {[[$tap getMaster] getName] ne $cell} {
        $tap swapMaster [$db findMaster $cell]
      }
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $feed
      estimate_parasitics -placement
      set latest -1e9
      set fits 1
      set slew 0.0
      foreach name $pins {
        lassign [dict get $starts $name] slow_start fast_start
        set slow_offset [expr {[clock_midpoint $name slow] - $slow_mean}]
        set fast_offset [expr {[clock_midpoint $name fast] - $fast_mean}]
        set latest [expr {max($latest, $slow_offset)}]
        set slew [expr {max($slew, [pin_slew $name slow])}]
        if {$slow_offset < -$advance || $slow_offset >= $slow_start - 5 || $fast_offset > -$fast_advance} {
          set fits 0
        }
      }
      foreach sink [$feed getITerms] {
        if {[$sink isInputSignal]} {
          set slew [expr {max($slew, [pin_slew [iterm_name $sink] slow])}]
        }
      }
      puts [format "clock: %s fed from %s by %s: latest pin %+.1f ps from the mean, worst slew %.1f ps%s" \
        [join $pins ", "] [$feed getName] $cell $latest $slew [expr {$fits ? "" : ", not taken"}]]
      if {$fits && $slew <= $slew_limit && (![llength $best] || $latest < [lindex $best 0])} {
        set best [list $latest $feed $cell]
      }
    }
  }
  if {![llength $best]} {
    [$tap findITerm A] disconnect
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [dict get $leaves [iterm_name $iterm]]
    }
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    estimate_parasitics -placement
    return ""
  }
  lassign $best latest feed cell
  $tap swapMaster [$db findMaster $cell]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $feed
  foreach leaf_name [lsort -unique [lmap leaf [dict values $leaves] {$leaf getName}]] {
    set leaf [$block findNet $leaf_name]
    set loads 0
    foreach sink [$leaf getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy [net_driver $leaf]
      odb::dbNet_destroy $leaf
    }
  }
  estimate_parasitics -placement
  foreach name $pins {
    puts [format "clock: %s from %+.1f to %+.1f ps of the registers' mean at the slow corner and from %+.1f to %+.1f ps at\
      the fast corner, tap %s %s on %s" $name [lindex [dict get $starts $name] 0] \
      [expr {[clock_midpoint $name slow] - $slow_mean}] [lindex [dict get $starts $name] 1] \
      [expr {[clock_midpoint $name fast] - $fast_mean}] [$tap getName] $cell [$feed getName]]
  }
  return [$tap getName]
}

# Memories are clocked ahead of the registers by taps, one for all clock pins of a memory, or for two memories
# whose clock pins lie within `reach` um of each other where one feed serves both. Earlier memory clocks give
# the memory inputs' hold, which the memories ask 50 ps of at every corner, from the clock rather than from
# delay cells; the memory inputs have more than 120 ps of setup slack at the slow corner, and the memory outputs
# gain what the inputs lose. A memory that no tap serves, or that a tap would leave less than `fast_advance` ps
# ahead of the registers at the fast corner, where hold is repaired, stays on its leaf.
proc advance_memory_clocks {clock advance fast_advance slew_limit tap_cells reach} {
  estimate_parasitics -placement
  set means [list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  set memories [memory_clock_pins]
  set centers {}
  dict for {memory iterms} $memories {
    dict set centers $memory [pins_center $iterms]
  }
  set reach_dbu [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set number 0
  set done {}
  foreach memory [lsort [dict keys $memories]] {
    if {[dict exists $done $memory]} {
      continue
    }
    dict set done $memory 1
    lassign [dict get $centers $memory] x y
    set nearest {}
    set distance $reach_dbu
    foreach other [lsort [dict keys $memories]] {
      if {[dict exists $done $other]} {
        continue
      }
      lassign [dict get $centers $other] other_x other_y
      set apart [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$apart <= $distance} {
        set nearest $other
        set distance $apart
      }
    }
    set groups {}
    if {$nearest ne ""} {
      lappend groups [concat [dict get $memories $memory] [dict get $memories $nearest]]
    }
    lappend groups [dict get $memories $memory]
    foreach group $groups {
      set tap [tap_memory_clocks $group $number $means $advance $fast_advance $slew_limit $tap_cells]
      if {$tap ne ""} {
        incr number
        if {[llength $group] > [llength [dict get $memories $memory]]} {
          dict set done $nearest 1
        }
        break
      }
    }
    if {$tap eq ""} {
      puts "clock: $memory stays on its leaf"
    }
  }
  puts "clock: $number memory clock taps for [dict size $memories] memories"
  estimate_parasitics -placement
}

# The registers' mean clock arrival against the clock's arrival at the loads of its port, at both corners, for the
# top's balancing of the partition. The arrival at the port itself would leave the driving cell's delay inside
# the insertion (5.6 ps at SS in release 1.3), where the top counts its own driver before the partition's pin.
# The first tree buffer is faster behind a sharper edge, so the port is driven here as the top's tree drives the
# pin, by a BUFx16f: behind the constraints' BUFx4 the insertion read 2.7 ps more at SS, and the flat hierarchy
# found the partitions that much earlier than the flow did (trial v15).
# The slew at those loads is written beside it (FILE_slew.txt), for a top that reads the insertion at the slew
# with which it drives each pin.
proc write_clock_insertion {clock file} {
  set port [get_property [get_clocks $clock] sources]
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set_driving_cell -lib_cell BUFx16f_ASAP7_75t_L -pin Y $port
  set out [open $file w]
  set slews [open [file rootname $file]_slew.txt w]
  foreach corner {slow fast} {
    set source 0.0
    set slew 0.0
    foreach load $loads {
      set source [expr {$source + [clock_midpoint [get_full_name $load] $corner] / [llength $loads]}]
      set slew [expr {$slew + [pin_clock_slew [get_full_name $load] $corner] / [llength $loads]}]
    }
    puts $out [format "%s %.2f" $corner [expr {[mean_clock_arrival $clock $corner] - $source}]]
    puts $slews [format "%s %.2f" $corner $slew]
  }
  close $out
  close $slews
  read_constraints
}

proc pin_clock_slew {pin_name corner} {
  with_output_to_variable text {report_slews -scene $corner [get_pins $pin_name]}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising slew at $pin_name: $text"
  }
  return $late
}

# cells on clock nets, which keep their threshold voltage
proc clock_cells {} {
  set cells {}
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "input"} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}

# worst setup slack of any pin of an instance at the slow corner, in ps
proc instance_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The routed database keeps its wires when a cell takes the same cell at a higher threshold voltage, since
# the kit's three flavours share every footprint and pin. Cells of lower threshold voltage move to the
# regular one in rounds, those with the most setup slack first, while the worst setup slack of the two modes
# at the slow corner stays at or above the floor and the worst hold slack at or above its floor; a round that
# breaks either is taken back in halves.
proc worst_setup {} {
  return [expr {min([worst_slack -corner slow -max], [worst_slack -corner shift_slow -max])}]
}

proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack -corner $scene -min}]]
}

proc recover_threshold_voltage {floor hold_floor} {
  set block [ord::get_db_block]
  # Neither slack may fall under its floor, or under its value at the stage's start where that is lower: a path
  # that starts under the floor keeps its cells, and the others still move. A slower cell can shorten a hold
  # check too.
  set start_setup [worst_setup]
  set floor [expr {min($start_setup, $floor)}]
  set hold_floor [expr {min([worst_hold], $hold_floor)}]
  puts [format "recovery: worst setup %.1f ps and hold %.1f ps at the start, floors %.1f and %.1f ps" $start_setup \
    [worst_hold] $floor $hold_floor]
  set db [ord::get_db]
  set keep [clock_cells]
  # Cells go to the regular threshold voltage first; super-low ones that cannot go so far then take the low one,
  # whose leakage is a fraction of theirs.
  foreach {from to} {L|SL R SL L} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp "^(.*_ASAP7_75t_)($from)\$" $master -> stem flavour]} {
        continue
      }
      if {[dict exists $keep [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      if {[$db findMaster $stem$to] eq "NULL"} {
        continue
      }
      lappend candidates [list [$inst getName] $master $stem$to]
    }
    puts "recovery: [llength $candidates] cells of threshold voltage $from off the clock tree, to $to"
    set swapped 0
    set undone 0
    for {set round 0} {$round < 12 && [llength $candidates]} {incr round} {
      set ranked {}
      foreach candidate $candidates {
        set slack [instance_slack [lindex $candidate 0]]
        if {$slack >= $floor + 5} {
          lappend ranked [concat $candidate $slack]
        }
      }
      if {![llength $ranked]} {
        break
      }
      set ranked [lsort -real -decreasing -index 3 $ranked]
      set batch [lrange $ranked 0 [expr {max(50, [llength $ranked] / 2) - 1}]]
      while {[llength $batch]} {
        foreach entry $batch {
          [$block findInst [lindex $entry 0]] swapMaster [$db findMaster [lindex $entry 2]]
        }
        set worst [worst_setup]
        if {$worst >= $floor && [worst_hold] >= $hold_floor} {
          break
        }
        foreach entry $batch {
          [$block findInst [lindex $entry 0]] swapMaster [$db findMaster [lindex $entry 1]]
        }
        incr undone [llength $batch]
        set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
      }
      if {![llength $batch]} {
        break
      }
      incr swapped [llength $batch]
      set done {}
      foreach entry $batch {
        dict set done [lindex $entry 0] 1
      }
      set remaining {}
      foreach candidate $candidates {
        if {![dict exists $done [lindex $candidate 0]]} {
          lappend remaining $candidate
        }
      }
      set candidates $remaining
      puts [format "recovery: round %d, %d cells to threshold voltage %s, worst setup %.1f ps" $round \
        [llength $batch] $to [worst_setup]]
    }
    puts "recovery: $swapped cells moved to threshold voltage $to, [llength $candidates] left"
  }
}

# every signal net's pins with the place and size of their cells, which a swap of threshold voltage keeps
proc net_geometry {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]\
        [$master getWidth] [$master getHeight]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

proc changed_nets {before} {
  set after [net_geometry]
  set changed {}
  dict for {net pins} $before {
    if {![dict exists $after $net] || [dict get $after $net] ne $pins} {
      lappend changed $net
    }
  }
  dict for {net pins} $after {
    if {![dict exists $before $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Release 1.3's constraints read release 1.2's by 'source': the clock-path slew limit is then the least of the
# file's own and those of the project's constraints that it sources.
if {[llength [info procs clock_path_slew_limit_of_file]] == 0 && [llength [info procs clock_path_slew_limit]]} {
  rename clock_path_slew_limit clock_path_slew_limit_of_file
}
proc clock_path_slew_limit {sdc_file} {
  set limit [clock_path_slew_limit_of_file $sdc_file]
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  foreach {line source} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)\s*$} $text] {
    set inner [clock_path_slew_limit $source]
    if {$inner ne ""} {
      set limit [expr {$limit eq "" ? $inner : min($limit, $inner)}]
    }
  }
  return $limit
}

# The partition's registers are clocked at its pin's arrival plus their mean insertion delay, which the
# partition's recovery stage writes from its routed tree (PORT_CLOCK_INSERTION). Release 1.2 took the midpoint of
# the timing view's shortest and longest clock tree paths instead; the memories' earlier clocks of release 1.3
# shorten the shortest path and would move that midpoint off the registers' mean.
proc partition_insertion {corner} {
  set channel [open $::env(PORT_CLOCK_INSERTION)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$corner (\[-0-9.\]+)\$" $text -> value]} {
    error "$::env(PORT_CLOCK_INSERTION) gives no $corner insertion delay"
  }
  return $value
}

# With the setting partition_insertion_at_pin_slew, each pin's insertion is read at the slew with which the
# top drives it. A partition's insertion delay grows with that slew, by the slope of its views' clock tree paths
# (0.34 ps for each ps at SS), and the partition measures it behind a BUFx16f at about 9 ps, where the top drives
# the pins at 18 to 31 ps, so the flat means came out 3 to 5 ps later than the trims had left them (release 1.5).
proc partition_clock_offsets {clock master {corner slow}} {
  set mean [mean_clock_arrival $clock $corner]
  set offsets {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set arrival [clock_midpoint [get_full_name $inst]/$clock $corner]
    set insertion [partition_insertion $corner]
    set offset [expr {$arrival + $insertion - $mean}]
    if {[info exists ::partition_insertion_at_pin_slew] && $::partition_insertion_at_pin_slew} {
      lassign [partition_tree_slope $corner] table measured
      set extra [expr {[table_at $table [pin_clock_slew [get_full_name $inst]/$clock $corner]] - [table_at $table $measured]}]
      set offset [expr {$offset + $extra}]
      set insertion [expr {$insertion + $extra}]
    }
    dict set offsets [get_full_name $inst] [list $offset $arrival $insertion]
  }
  return $offsets
}

# the partition view's longest clock tree path against the slew at its clock pin, {slews values} in ps, and the
# slew at which the partition measured its insertion, read once a session
proc partition_tree_slope {corner} {
  if {[info exists ::partition_tree_slopes] && [dict exists $::partition_tree_slopes $corner]} {
    return [dict get $::partition_tree_slopes $corner]
  }
  set name [expr {$corner eq "slow" ? "EXTRA_LIBERTY" : "EXTRA_LIBERTY_FAST"}]
  set channel [open $::env($name)]
  set text [read $channel]
  close $channel
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> slews] ||
      ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(template_2\) \{\s*values\("([^"]+)"\)} $text -> values]} {
    error "$::env($name): no clock tree path table"
  }
  set file [file rootname $::env(PORT_CLOCK_INSERTION)]_slew.txt
  if {![file exists $file]} {
    error "$file is missing: the partition's recovery stage writes it beside its insertion delay"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$corner (\[0-9.\]+)\$" $text -> measured]} {
    error "$file gives no $corner slew"
  }
  dict set ::partition_tree_slopes $corner [list [list [split $slews ,] [split $values ,]] $measured]
  return [dict get $::partition_tree_slopes $corner]
}

proc table_at {table slew} {
  lassign $table slews values
  foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] low_value [lrange $values 0 end-1] \
      high_value [lrange $values 1 end] {
    if {$slew >= $low && $slew <= $high} {
      return [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
    }
  }
  error "slew $slew ps outside the view's table"
}

# each partition's registers against the top's mean at both corners, in place of release 1.2's report by the
# views' clock tree paths
proc report_partition_clocks {stage clock master} {
  foreach corner {slow fast} {
    dict for {name entry} [partition_clock_offsets $clock $master $corner] {
      puts [format "%s: %s registers %+.1f ps from the top's mean at the %s corner" $stage $name [lindex $entry 0] $corner]
    }
  }
}

# Hold repair by need: each endpoint whose hold slack in some scene is under the margin gets one delay cell at
# its pin, the smallest whose delay covers the shortfall of the fast scenes and, at twice its fast delay, that of
# the slow ones, after as many of the largest cells as the shortfall fills; an endpoint still short after the
# timing is updated takes the next larger cell in place of its last one, and another cell only when the
# largest is not enough. After each pass, an endpoint whose setup slack at the slow corner fell under the setup
# floor with its cells gives them back and is left without; after the last pass, an endpoint that keeps the
# margin without its cells gives them back.
# A level's setting hold_port_extra (scene and ps) adds to the margin of paths that start at the level's ports:
# alone, the top counts their delays from the mean over its own registers, where the flat hierarchy's mean
# over every register of the block can lie earlier.
proc hold_shortfalls {margin} {
  set short {}
  set extra [expr {[info exists ::hold_port_extra] ? $::hold_port_extra : {}}]
  foreach scene $::scenes {
    set_scene $scene
    set speed [expr {[string match *slow $scene] ? "slow" : "fast"}]
    set port_margin [expr {$margin + ([dict exists $extra $scene] ? [dict get $extra $scene] : 0)}]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$port_margin - 0.01}]] {
      set pin [get_full_name [$path_end pin]]
      set start [[[$path_end path] start_path] pin]
      set from_port [expr {[llength [get_ports -quiet [get_full_name $start]]] > 0}]
      # path slacks come in seconds
      set need [expr {($from_port ? $port_margin : $margin) - 1e12 * [$path_end slack]}]
      if {$need <= 0} {
        continue
      }
      if {![dict exists $short $pin]} {
        dict set short $pin {fast 0.0 slow 0.0}
      }
      if {$need > [dict get $short $pin $speed]} {
        dict set short $pin $speed $need
      }
    }
  }
  set_scene slow
  return $short
}

proc repair_hold_by_need {margin cells fast_delays setup_floor} {
  # With scan_en held at 1 the timer passes no clock edge through a clock gate, and the gated registers go
  # untimed in shift mode; free, scan_en times both inputs of every scan flop, as the flat check and sign-off do.
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  set_mode func
  set block [ord::get_db_block]
  set inserted {}
  set added 0
  set upgraded 0
  set skipped {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set short [hold_shortfalls $margin]
    foreach pin [dict keys $skipped] {
      dict unset short $pin
    }
    if {![dict size $short]} {
      break
    }
    dict for {pin needs} $short {
      if {[dict exists $inserted $pin]} {
        set name [lindex [dict get $inserted $pin] end]
        set current [lsearch $cells [[[$block findInst $name] getMaster] getName]]
        if {$current >= 0 && $current < [llength $cells] - 1} {
          replace_cell [get_cells $name] [lindex $cells [expr {$current + 1}]]
          incr upgraded
          continue
        }
      }
      # a shortfall over the largest cell's delay takes as many of the largest as it fills, and one more cell
      # for the rest
      set largest [lindex $fast_delays end]
      set fast_need [dict get $needs fast]
      set slow_need [dict get $needs slow]
      set whole [expr {max(0, int(ceil(max($fast_need / $largest, $slow_need / (2.0 * $largest)))) - 1)}]
      set fast_need [expr {$fast_need - $whole * $largest}]
      set slow_need [expr {$slow_need - 2 * $whole * $largest}]
      set chain [lrepeat $whole [lindex $cells end]]
      set choice [lindex $cells end]
      foreach cell $cells fast $fast_delays {
        if {$fast >= $fast_need && 2 * $fast >= $slow_need} {
          set choice $cell
          break
        }
      }
      set load [hold_load $pin]
      foreach cell [concat $chain [list $choice]] {
        insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_need -net_name hold_need
        dict lappend inserted $pin [[net_driver [[$block findITerm [get_full_name $load]] getNet]] getName]
        incr added
      }
    }
    # an endpoint whose setup slack at the slow corner fell under the floor gives its cells back and is left
    set_scene slow
    foreach pin [dict keys $inserted] {
      set setup [get_property [hold_load $pin] slack_max]
      if {$setup ne "" && $setup < $setup_floor} {
        remove_hold_chain [hold_load $pin] [dict get $inserted $pin]
        incr added -[llength [dict get $inserted $pin]]
        dict unset inserted $pin
        dict set skipped $pin $setup
      }
    }
    puts [format "hold: pass %d, %d endpoints short of %.1f ps" $pass [dict size $short] $margin]
  }
  # An endpoint that keeps the margin in every scene without its cells, since later cells or other paths' cells
  # changed its paths, gives them back.
  set pruned 0
  foreach pin [dict keys $inserted] {
    set names [dict get $inserted $pin]
    set masters [lmap name $names {[[$block findInst $name] getMaster] getName}]
    set load [hold_load $pin]
    remove_hold_chain $load $names
    if {[endpoint_hold $load] >= $margin + [prune_extra]} {
      incr pruned [llength $names]
      incr added -[llength $names]
      dict unset inserted $pin
      continue
    }
    set again {}
    foreach cell $masters {
      insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_need -net_name hold_need
      lappend again [[net_driver [[$block findITerm [get_full_name $load]] getNet]] getName]
    }
    dict set inserted $pin $again
  }
  puts "hold: $pruned delay cells taken back from endpoints that kept the margin without them"
  dict for {pin setup} $skipped {
    puts [format "hold: %s left without hold cells, since they took its setup slack at the slow corner to %.1f ps" \
      $pin $setup]
  }
  puts "hold: $added delay cells added, $upgraded made larger, [dict size $skipped] endpoints left for lack of setup slack"
  read_constraints
}

# the largest extra margin of the level's port paths, which the taking back counts for every endpoint
proc prune_extra {} {
  set most 0
  if {[info exists ::hold_port_extra]} {
    foreach {scene extra} $::hold_port_extra {
      set most [expr {max($most, $extra)}]
    }
  }
  return $most
}

# worst hold slack of a pin over both corners and modes, in ps
proc endpoint_hold {pin} {
  set worst 1e9
  foreach scene $::scenes {
    set_scene $scene
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  set_scene slow
  return $worst
}

# the pin ahead of which an endpoint's delay cells go: the endpoint's own pin, or for an output port the input
# of its port buffer
proc hold_load {pin} {
  set load [get_pins -quiet $pin]
  if {[llength $load]} {
    return $load
  }
  set buffer [net_driver [[[ord::get_db_block] findBTerm $pin] getNet]]
  return [get_pins [$buffer getName]/[[[input_of $buffer] getMTerm] getName]]
}

# The delay cells of one endpoint, first added farthest from it, come out again: the endpoint's pin returns to
# the first cell's input net, and each cell goes with its output net.
proc remove_hold_chain {load names} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $load]]
  set source [[input_of [$block findInst [lindex $names 0]]] getNet]
  $iterm disconnect
  $iterm connect $source
  foreach name $names {
    set inst [$block findInst $name]
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

# The trim chooses each partition's delay cells by the larger of its offsets at the slow and the fast corner,
# since the chain's buffers and the partition's tree scale apart between corners.
proc partition_offset {name clock master} {
  set slow [lindex [dict get [partition_clock_offsets $clock $master slow] $name] 0]
  set fast [lindex [dict get [partition_clock_offsets $clock $master fast] $name] 0]
  return [expr {abs($slow) >= abs($fast) ? $slow : $fast}]
}

# Buffers at the level's ports, which power recovery leaves alone: their paths are budgeted across the boundary,
# and on estimated wires recovery took the top's buffer into a partition's xbr_ready pin from BUFx3 to BUFx2,
# which the routed wire then made 45.8 ps slow (release 1.3).
proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend buffers [$inst getName]
      }
    }
  }
  return [lsort -unique $buffers]
}

# Power recovery on the global routes: cells with setup slack over the margin are made smaller or slower, the
# ports' buffers aside.
proc recover_power_off_ports {margin} {
  set kept [get_cells [port_buffers]]
  set_dont_touch $kept
  repair_timing -recover_power 100 -setup_margin $margin
  unset_dont_touch $kept
}

# Hold is repaired by need on the extracted wires of the route stage, in place of release 1.2's repair. The nets
# that the settings keep unbuffered into the partitions take delay cells where their hold needs them.
proc repair_route_hold {} {
  if {$::route_hold_margin eq ""} {
    return
  }
  foreach inst [get_cells -quiet -filter "ref_name == ipp_port" *] {
    foreach pin $::direct_partition_pins {
      unset_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/$pin]]
    }
  }
  repair_hold_by_need $::route_hold_margin $::hold_need_cells $::hold_need_delays $::hold_setup_floor
  report_corners 6_2_need
  keep_partition_nets ipp_port $::direct_partition_pins
}

# Release 1.3.1's trim of the partitions' clock pins, in place of release 1.2's. The chain is sized first. With
# insert set, a partition early by more than the tolerance then gains a buffer at its pin, and one late by more
# loses the buffer next to its pin, each only where the chain, sized again, then comes closer; else the change is
# taken back. The builder's balance of the pins missed by up to 29 ps either way, and one more buffer of 15 ps or
# so could overshoot as far as the tolerance.
proc trim_partition_clocks {clock master tolerance cells insert} {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set name [get_full_name $inst]
    foreach buffer [delay_chain $name $clock] {
      unset_dont_touch [get_cells $buffer]
    }
    set offset [size_delay_chain $name $clock $master $cells]
    while {$insert && $offset < -$tolerance && [llength [delay_chain $name $clock]] < 4} {
      set masters [chain_masters $name $clock]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name/$clock] -buffer_name ${name}_clock_delay \
        -net_name ${name}_clock_delay
      estimate_parasitics -placement
      set sized [size_delay_chain $name $clock $master $cells]
      if {abs($sized) < abs($offset)} {
        set offset $sized
        continue
      }
      remove_buffers [lindex [delay_chain $name $clock] 0 0]
      foreach buffer [delay_chain $name $clock] cell $masters {
        replace_cell [get_cells $buffer] $cell
      }
      estimate_parasitics -placement
      break
    }
    while {$insert && $offset > $tolerance && [llength [delay_chain $name $clock]] > 0} {
      set masters [chain_masters $name $clock]
      remove_buffers [lindex [delay_chain $name $clock] 0]
      estimate_parasitics -placement
      set sized [size_delay_chain $name $clock $master $cells]
      if {abs($sized) < abs($offset)} {
        set offset $sized
        continue
      }
      insert_buffer -buffer_cell [lindex $masters 0] -load_pins [get_pins $name/$clock] -buffer_name ${name}_clock_delay \
        -net_name ${name}_clock_delay
      foreach buffer [delay_chain $name $clock] cell $masters {
        replace_cell [get_cells $buffer] $cell
      }
      estimate_parasitics -placement
      break
    }
    foreach buffer [delay_chain $name $clock] {
      set_dont_touch [get_cells $buffer]
    }
    puts [format "clock: %s registers %+.1f ps from the top's mean after the trim, delay chain %s" $name \
      [partition_offset $name $clock $master] [join [chain_masters $name $clock] {, }]]
  }
}

# On the routed database a partition's delay chain is trimmed once more by threshold voltage: each buffer takes
# the flavour of its cell, in its own footprint, that brings the partition's registers closest to the top's
# mean. The last detailed route moved the partitions by up to 4 ps against the trim before it (trial v15), and
# a flavour moves a buffer's delay by a few ps.
proc trim_partition_thresholds {clock master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set name [get_full_name $inst]
    set before [partition_offset $name $clock $master]
    foreach buffer [delay_chain $name $clock] {
      set cell [$block findInst $buffer]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$cell getMaster] getName] -> stem]} {
        continue
      }
      $cell setDoNotTouch 0
      set best {}
      foreach flavour {R L SL} {
        $cell swapMaster [$db findMaster $stem$flavour]
        set offset [partition_offset $name $clock $master]
        if {![llength $best] || abs($offset) < abs([lindex $best 1])} {
          set best [list $stem$flavour $offset]
        }
      }
      $cell swapMaster [$db findMaster [lindex $best 0]]
      $cell setDoNotTouch 1
    }
    puts [format "clock: %s registers from %+.1f to %+.1f ps of the top's mean by threshold voltage, delay chain %s" $name \
      $before [partition_offset $name $clock $master] [join [chain_masters $name $clock] {, }]]
  }
}
