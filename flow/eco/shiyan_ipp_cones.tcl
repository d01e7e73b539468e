# The patch file of the cone copy calls eco_register, eco_cell and eco_endpoint; these build its cells in the
# routed database. Leaves are found by name: register, clock gate and macro pins, ports and constants.

set eco_cells {}
set eco_registers {}
set eco_old_nets {}
set eco_ties 0

proc eco_instance {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# An input port is taken behind its input buffer, where it has one, so that the port keeps a single load.
proc eco_port_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      return [output_net $inst]
    }
  }
  return $net
}

proc eco_source_net {source} {
  global eco_ties
  lassign $source kind name pin
  switch -- $kind {
    net {
      return [eco_new_net $name]
    }
    pin {
      set iterm [[eco_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      # the output of a new register has no net until its first load
      if {[$iterm getNet] eq "NULL"} {
        if {![$iterm isOutputSignal]} {
          error "eco: $name/$pin drives no net"
        }
        $iterm connect [eco_new_net eco_q_[llength $::eco_cells]_$pin]
      }
      return [$iterm getNet]
    }
    port {
      return [eco_port_net $name]
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco_tie_[incr eco_ties]]
      set net [eco_new_net eco_tie_net_$eco_ties]
      [$tie getFirstOutput] connect $net
      lappend ::eco_cells $tie
      return $net
    }
  }
  error "eco: unknown source $source"
}

# A new register is the scan twin of the reference's flop, under the reference's name. Its clock pin is joined
# to a leaf of its clock's tree once it has a place.
proc eco_register {name master clock} {
  global scan_twins eco_registers eco_cells
  if {![regexp {^([A-Z]+[A-Za-z]*x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || ![dict exists $scan_twins $base]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create [ord::get_db_block] $twin $name]
  lappend eco_registers [list $inst $clock]
  lappend eco_cells $inst
}

proc eco_cell {name master connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  foreach {pin source} $connections {
    [$inst findITerm $pin] connect [eco_source_net $source]
  }
  lappend ::eco_cells $inst
}

# An output port is driven through its output buffer, whose input is rewired.
proc eco_endpoint {point source} {
  global eco_old_nets
  lassign $point kind name pin
  if {$kind eq "output"} {
    set driver [driver_inst [port_net $name]]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      error "eco: output $name has no output buffer"
    }
    set iterm [input_of $driver]
  } else {
    set iterm [[eco_instance $name] findITerm $pin]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend eco_old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_source_net $source]
}

proc eco_loads {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Gates left without loads go, and then the gates that fed only them. Registers, clock gates and macros stay.
# The work list holds names, since a net can be listed twice and destroyed in between.
proc eco_sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [eco_loads $net]} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[$driver isBlock] || [is_sequential $master]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          lappend names [[$iterm getNet] getName]
        }
      }
      lappend removed "[$driver getName] $master"
      odb::dbInst_destroy $driver
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# A first place for the copied cells: each is drawn to the mean of its neighbours, which are the other copied
# cells on its nets, the driver of each leaf net (not its many loads) and the end points.
proc eco_first_places {cells} {
  set new {}
  foreach inst $cells {
    dict set new [$inst getId] $inst
  }
  set neighbours {}
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst $cells {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [driver_inst $net]
      set copied [expr {$driver ne "NULL" && [dict exists $new [$driver getId]]}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new [$other_inst getId]]} {
          lappend list [list cell [$other_inst getId]]
        } elseif {$copied || [$other isOutputSignal]} {
          lassign [inst_center $other_inst] x y
          lappend list [list point $x $y]
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
    }
    dict set neighbours [$inst getId] $list
  }
  if {!$count} {
    error "eco: the copied cells touch no placed cell"
  }

  set places {}
  dict for {id list} $neighbours {
    dict set places $id [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
  for {set round 0} {$round < 50} {incr round} {
    dict for {id list} $neighbours {
      set x 0.0
      set y 0.0
      foreach item $list {
        if {[lindex $item 0] eq "point"} {
          lassign $item - px py
        } else {
          lassign [dict get $places [lindex $item 1]] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      if {[llength $list]} {
        dict set places $id [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
      }
    }
  }
  dict for {id inst} $new {
    lassign [dict get $places $id] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# new registers and their clock sources, as the patch file names them
proc eco_patch_registers {patch} {
  set channel [open $patch]
  set registers {}
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "eco_register"} {
      lappend registers [lindex $line 1] [lindex $line 3]
    }
  }
  close $channel
  return $registers
}

# A new flop joins the chain of its clock behind the nearest flop on the same leaf net, or the nearest flop of
# the chain where the leaf has none. The last flop of a chain stays last.
proc eco_join_chain {inst first_chain chains scan_in scan_out} {
  set here [inst_center $inst]
  set leaf [[$inst findITerm CLK] getNet]
  set domain [clock_root $inst]
  set best ""
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set flops [lindex [read_chain $chain $scan_in $scan_out] 1]
    if {[clock_root [lindex $flops 0]] ne $domain} {
      continue
    }
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      set cost [distance $here [inst_center $flop]]
      if {[[$flop findITerm CLK] getNet] ne $leaf} {
        incr cost 1000000000
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $flop $next]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of the clock $domain for [$inst getName]"
  }

  # the new flop takes the hop into the next flop as it stands, hold cells and all
  lassign $best chain flop next
  set next_si [$next findITerm SI]
  set hop [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $hop
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [eco_new_net eco_scan_[$inst getId]]
  }
  $next_si connect [$qn getNet]
  puts "eco: [plain_name [$inst getName]] on chain $chain behind [plain_name [$flop getName]], before [plain_name [$next getName]]"
}

# The chain list is written again from the stitched database, in the release's format. Each chain must equal
# the start's but for the new flops, and end on the same flop.
proc eco_write_chains {first_chain chains scan_in scan_out registers} {
  set before [start_chains]
  set stitched {}
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set flops [lindex [read_chain $chain $scan_in $scan_out] 1]
    set order [lmap flop $flops {plain_name [$flop getName]}]
    set kept {}
    foreach name $order {
      if {![dict exists $registers $name]} {
        lappend kept $name
      }
    }
    set expected [dict get $before $chain]
    if {$kept ne $expected || [lindex $order end] ne [lindex $expected end]} {
      error "eco: chain $chain differs from the start beyond the new flops"
    }
    dict set stitched $chain [list [clock_root [lindex $flops 0]] $order]
  }
  write_chain_list $stitched $scan_in $scan_out
}
