# Procedures of the fast speed grade, read after release 1.3.1's (the specification, Fast speed grade).

# The ports' buffers are sized by the setup repair on the global routes, for the port budgets on the wires
# that routing will give, and keep that size from then on: the power recovery there, the repairs after
# routing and the recovery stage leave them alone. The hold repair after routing may still put delay cells
# beside them.
proc recover_power_off_ports {margin} {
  set_dont_touch [get_cells [port_buffers]]
  repair_timing -recover_power 100 -setup_margin $margin
}

if {[info commands repair_route_hold_beside_ports] eq ""} {
  rename repair_route_hold repair_route_hold_beside_ports
}
proc repair_route_hold {} {
  set kept [get_cells [port_buffers]]
  unset_dont_touch $kept
  repair_route_hold_beside_ports
  set_dont_touch [get_cells [port_buffers]]
}

# The upper levels of the partition's tree, which every register and memory reaches through one cell each,
# take the regular threshold voltage once the memories' taps are in, ahead of the repairs.
if {[info commands advance_memory_clocks_untrimmed] eq ""} {
  rename advance_memory_clocks advance_memory_clocks_untrimmed
}
proc advance_memory_clocks {clock args} {
  advance_memory_clocks_untrimmed $clock {*}$args
  if {[info exists ::clock_root_levels]} {
    slow_clock_root $clock $::clock_root_levels
  }
}

proc slow_clock_root {clock levels} {
  set db [ord::get_db]
  estimate_parasitics -placement
  set start [list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set swapped 0
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst]} {
          continue
        }
        if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} {
          $inst swapMaster [$db findMaster ${stem}R]
          incr swapped
        }
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
    set nets $next
  }
  estimate_parasitics -placement
  puts [format "clock: %d cells of the first %d levels of %s to regular threshold voltage, registers' mean %+.1f ps at\
    the slow corner and %+.1f ps at the fast corner" $swapped $levels $clock \
    [expr {[mean_clock_arrival $clock slow] - [lindex $start 0]}] [expr {[mean_clock_arrival $clock fast] - [lindex $start 1]}]]
}

# Repeaters of the clock tree that clock nothing but partitions: those between the clock port and the
# partitions' pins whose loads are partitions' pins or other such repeaters.
proc partition_trunk_cells {clock master} {
  set block [ord::get_db_block]
  set pins {}
  set trunk {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set iterm [$block findITerm [get_full_name $inst]/$clock]
    dict set pins [$iterm getId] 1
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![is_repeater $driver]} {
        break
      }
      dict set trunk [$driver getName] $driver
      set net [[input_of $driver] getNet]
    }
  }
  set taken {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name cell} $trunk {
      if {[dict exists $taken $name]} {
        continue
      }
      set only 1
      foreach term [[[$cell getFirstOutput] getNet] getITerms] {
        if {[$term isOutputSignal] || [dict exists $pins [$term getId]] || [dict exists $taken [[$term getInst] getName]]} {
          continue
        }
        set only 0
      }
      if {$only} {
        dict set taken $name $cell
        set changed 1
      }
    }
  }
  return [dict values $taken]
}

# the largest offset of any partition's registers from the top's mean, at either corner
proc worst_partition_offset {clock master} {
  set worst 0.0
  foreach corner {slow fast} {
    dict for {name entry} [partition_clock_offsets $clock $master $corner] {
      set worst [expr {max($worst, abs([lindex $entry 0]))}]
    }
  }
  return $worst
}

# The partitions' clock trunk runs 300 to 490 um from the clock pin in the north-east corner to the partitions
# along the south edge, and a fifth to a quarter of its delay at the slow corner is wire, which does not speed
# up at the fast corner as the cells do. The partitions therefore came out 8 to 12 ps later against the top's
# registers at the fast corner than at the slow one (trials v1 and v3). A buffer of the regular threshold
# voltage slows at the slow corner by a larger share than one of low threshold voltage, so the trunk's cells
# that clock only partitions, and their delay chains, take the flavours in their own footprint that bring every
# partition closest to the top's mean at both corners.
proc trim_partition_thresholds {clock master} {
  set db [ord::get_db]
  set cells {}
  set stems {}
  foreach cell [partition_trunk_cells $clock $master] {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$cell getMaster] getName] -> stem]} {
      lappend cells $cell
      lappend stems $stem
      $cell setDoNotTouch 0
    }
  }
  set worst [worst_partition_offset $clock $master]
  puts [format "clock: %d trunk cells clock only partitions, worst partition offset %.1f ps" [llength $cells] $worst]
  set best [lmap cell $cells {[$cell getMaster] getName}]
  # every choice of flavours while there are few cells, else two passes of one cell at a time
  set flavours {R L SL}
  if {[llength $cells] <= 6} {
    set count [expr {int(pow(3, [llength $cells]))}]
    for {set choice 0} {$choice < $count} {incr choice} {
      set rest $choice
      set masters {}
      foreach cell $cells stem $stems {
        lappend masters $stem[lindex $flavours [expr {$rest % 3}]]
        set rest [expr {$rest / 3}]
      }
      foreach cell $cells cell_master $masters {
        $cell swapMaster [$db findMaster $cell_master]
      }
      set offset [worst_partition_offset $clock $master]
      if {$offset < $worst - 0.05} {
        set worst $offset
        set best $masters
      }
    }
  } else {
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach cell $cells stem $stems index [lsearch -all $cells *] {
        foreach flavour $flavours {
          $cell swapMaster [$db findMaster $stem$flavour]
          set offset [worst_partition_offset $clock $master]
          if {$offset < $worst - 0.05} {
            set worst $offset
            lset best $index $stem$flavour
          }
        }
        $cell swapMaster [$db findMaster [lindex $best $index]]
      }
    }
  }
  foreach cell $cells cell_master $best {
    $cell swapMaster [$db findMaster $cell_master]
    $cell setDoNotTouch 1
  }
  puts [format "clock: worst partition offset %.1f ps after the trunk's trim" $worst]
  foreach corner {slow fast} {
    dict for {name entry} [partition_clock_offsets $clock $master $corner] {
      puts [format "clock: %s registers %+.1f ps from the top's mean at the %s corner after the trunk's trim" $name \
        [lindex $entry 0] $corner]
    }
  }
  foreach cell $cells {
    puts "clock: trunk cell [$cell getName] [[$cell getMaster] getName]"
  }
}
