# Procedures of release 1.3's own stages, beside the common procedures that every release uses
# (the specification, Release 1.3).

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

# Each memory's clock pin gets a tap buffer of its own at the pin, fed from the tree one to three levels above
# the leaf buffer that drove it: of these, the one that clocks the memory closest to `advance` ps ahead of the
# registers' mean at the slow corner, and not further, with every clock slew that it touches under
# `slew_limit`, is kept. A tree buffer left without loads is removed. Earlier memory clocks give the memory
# inputs' hold, which the memories ask 50 ps of at every corner, from the clock rather than from delay cells;
# the memory inputs have more than 120 ps of setup slack at the slow corner, and the memory outputs gain what
# the inputs lose.
proc advance_memory_clocks {clock advance slew_limit tap_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock slow]
  set number 0
  foreach iterm [memory_clock_iterms] {
    set name [iterm_name $iterm]
    set start [expr {[clock_midpoint $name slow] - $mean}]
    set leaf [$iterm getNet]
    set feeds {}
    set net $leaf
    for {set level 0} {$level < 3} {incr level} {
      set buffer [net_driver $net]
      if {$buffer eq "NULL" || ![is_repeater $buffer]} {
        break
      }
      set net [[input_of $buffer] getNet]
      lappend feeds $net
    }
    lassign [$iterm getAvgXY] found x y
    set tap [odb::dbInst_create $block [$db findMaster [lindex $tap_cells 0]] memory_clock_tap_$number]
    # the net takes a name of its own, since parasitics name nets and instances in one map
    set tap_net [odb::dbNet_create $block memory_clock_feed_$number]
    $tap_net setSigType CLOCK
    $tap setLocation [expr {int($x)}] [expr {int($y)}]
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    set best {}
    foreach feed $feeds {
      foreach cell $tap_cells {
        if {[[$tap getMaster] getName] ne $cell} {
          $tap swapMaster [$db findMaster $cell]
        }
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $feed
        estimate_parasitics -placement
        set offset [expr {[clock_midpoint $name slow] - $mean}]
        set slew [pin_slew $name slow]
        foreach sink [$feed getITerms] {
          if {[$sink isInputSignal]} {
            set slew [expr {max($slew, [pin_slew [iterm_name $sink] slow])}]
          }
        }
        puts [format "clock: %s fed from %s by %s would be %+.1f ps from the mean, worst slew %.1f ps" $name \
          [$feed getName] $cell $offset $slew]
        if {$offset >= -$advance && $slew <= $slew_limit && $offset < $start - 5 &&
            (![llength $best] || $offset < [lindex $best 0])} {
          set best [list $offset $feed $cell]
        }
      }
    }
    if {![llength $best]} {
      [$tap findITerm A] disconnect
      $iterm disconnect
      $iterm connect $leaf
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
      estimate_parasitics -placement
      puts [format "clock: %s stays on its leaf at %+.1f ps of the registers' mean" $name $start]
      continue
    }
    lassign $best offset feed cell
    $tap swapMaster [$db findMaster $cell]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $feed
    incr number
    set loads 0
    foreach sink [$leaf getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set driver [net_driver $leaf]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf
    }
    estimate_parasitics -placement
    puts [format "clock: %s from %+.1f to %+.1f ps of the registers' mean at the slow corner, tap %s on %s" $name \
      $start [expr {[clock_midpoint $name slow] - $mean}] $cell [$feed getName]]
  }
  estimate_parasitics -placement
}

# the registers' mean clock arrival against the clock's arrival at its port, at both corners, for the top's
# balancing of the partition
proc write_clock_insertion {clock file} {
  set out [open $file w]
  foreach corner {slow fast} {
    set port [get_property [get_clocks $clock] sources]
    set_scene $corner
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $port}
    set_scene slow
    set source 0.0
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set source [expr {($early + $late) / 2}]
    }
    puts $out [format "%s %.2f" $corner [expr {[mean_clock_arrival $clock $corner] - $source}]]
  }
  close $out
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
  return [expr {min([worst_slack -corner fast -min], [worst_slack -corner shift_fast -min], \
    [worst_slack -corner slow -min], [worst_slack -corner shift_slow -min])}]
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
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
      continue
    }
    if {[dict exists $keep [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {[$db findMaster ${stem}R] eq "NULL"} {
      continue
    }
    lappend candidates [list [$inst getName] $master ${stem}R]
  }
  puts "recovery: [llength $candidates] cells of low threshold voltage off the clock tree"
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
    puts [format "recovery: round %d, %d cells to the regular threshold voltage, worst setup %.1f ps" $round \
      [llength $batch] [worst_setup]]
  }
  puts "recovery: $swapped cells moved to the regular threshold voltage, [llength $candidates] left"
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
rename clock_path_slew_limit clock_path_slew_limit_of_file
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
# partition's recovery stage writes from its routed tree (PORT_CLOCK_INSERTION). Release 1.2 took the midpoint
# of the timing view's shortest and longest clock tree paths instead; the memories' earlier clocks of release 1.3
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

proc partition_clock_offsets {clock master {corner slow}} {
  set insertion [partition_insertion $corner]
  set mean [mean_clock_arrival $clock $corner]
  set offsets {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set pin [get_pins [get_full_name $inst]/$clock]
    set arrival [clock_midpoint [get_full_name $pin] $corner]
    set_scene $corner
    set slew [get_property $pin slew_max_rise]
    set_scene slow
    dict set offsets [get_full_name $inst] [list [expr {$arrival + $insertion - $mean}] $arrival $slew $insertion]
  }
  return $offsets
}

# each partition's registers against the top's mean at both corners
proc report_partition_offsets {stage clock master} {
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
  foreach scene {slow fast shift_slow shift_fast} {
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
  foreach scene {slow fast shift_slow shift_fast} {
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
