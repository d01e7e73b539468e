# ECO_START is the folder of the routed start layout, REFERENCE_NETLIST the netlist of the changed RTL
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../common/setup.tcl
source $eco_dir/../common/report.tcl
source $eco_dir/../common/route_setup.tcl
source $eco_dir/../common/scan.tcl
set start_dir $::env(ECO_START)
set ::clock_tree_built 1

# Instances and net pins of the start layout, kept beside the patch: the later stages hold these cells and
# route again only the nets whose pins differ.
proc write_start_record {file} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      lappend insts [$inst getName]
    }
  }
  set out [open $file w]
  puts $out [list insts $insts nets [net_snapshot]]
  close $out
}

proc read_start_record {} {
  global layout_dir
  set channel [open $layout_dir/start.txt]
  set record [read $channel]
  close $channel
  return $record
}

# the start layout with both corners, and its figures on its own parasitics to compare the ECO's with
proc load_start {} {
  global layout_dir start_dir
  set eco_layout $layout_dir
  set layout_dir $start_dir
  load_corners final
  set layout_dir $eco_layout
  set_wire_models
  read_spef $start_dir/final.spef
  report_corners eco_0_start
}

proc eco_name {kind} {
  global eco_count
  if {![info exists eco_count]} {
    set eco_count 0
  }
  return eco_${kind}_[incr eco_count]
}

proc eco_inst {master_name kind} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master [eco_name $kind]]
}

proc eco_net {kind} {
  return [odb::dbNet_create [ord::get_db_block] [eco_name ${kind}_net]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# an instance by its name in a netlist, where the database may keep bus brackets escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the one instance whose name fits a pattern
proc instance_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances named like $pattern"
  }
  return [lindex $found 0]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)} $master_name]
}

# Copies of a port through repeaters, as {net parity depth}: parity 1 where an odd number of inverters lie
# between, depth the number of repeaters. Nets in the skip list and all behind them are left out.
proc port_copies {port skip} {
  set start [port_net $port]
  set copies [list [list $start 0 0]]
  set queue $copies
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [lsearch -exact $skip [$out getName]] >= 0} {
        continue
      }
      set next [list $out [expr {$parity ^ [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}] [expr {$depth + 1}]]
      lappend copies $next
      lappend queue $next
    }
  }
  return $copies
}

# The copy of a port with the given parity behind the fewest repeaters, the nearest to a point of those, or
# NULL. Hold delays on a port's copies serve their own registers, and the hold repair adds what a new one
# needs. The port net itself only serves when nothing else does, since each port drives its own buffer alone.
proc nearest_port_copy {port parity point skip} {
  set best NULL
  foreach entry [port_copies $port $skip] {
    lassign $entry net net_parity depth
    set driver [driver_inst $net]
    if {$net_parity != $parity || $driver eq "NULL"} {
      continue
    }
    set rank [list $depth [distance [inst_center $driver] $point]]
    if {$best eq "NULL" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $net
      set best_rank $rank
    }
  }
  if {$best eq "NULL" && $parity == 0} {
    set best [port_net $port]
  }
  return $best
}

# reference netlist: instances with their cell and pins, and the driver of each net
proc read_reference {file} {
  global reference_cells reference_pins reference_drivers
  set reference_cells {}
  set reference_pins {}
  set reference_drivers {}
  set db [ord::get_db]
  set channel [open $file]
  set inst ""
  while {[gets $channel line] >= 0} {
    if {$inst eq ""} {
      if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> cell name] && $cell ni {module input output wire}} {
        set inst $name
        set master [$db findMaster $cell]
        dict set reference_cells $inst $cell
        dict set reference_pins $inst {}
      }
      continue
    }
    if {[regexp {^\s*\.(\w+)\(\\?(\S+?)\s*\),?$} $line -> pin net]} {
      dict set reference_pins $inst $pin $net
      set mterm [expr {$master eq "NULL" ? "NULL" : [$master findMTerm $pin]}]
      if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
        dict set reference_drivers $net [list $inst $pin]
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set inst ""
    }
  }
  close $channel
  puts "eco: [dict size $reference_cells] instances in the reference netlist"
}

# a reference net that only repeats a port, as {port parity}, or empty
proc reference_port {net} {
  global reference_cells reference_pins reference_drivers
  set parity 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {![dict exists $reference_drivers $net]} {
      if {[[ord::get_db_block] findBTerm $net] ne "NULL"} {
        return [list $net $parity]
      }
      return {}
    }
    lassign [dict get $reference_drivers $net] inst pin
    set cell [dict get $reference_cells $inst]
    if {![regexp {^(BUF|INV)} $cell]} {
      return {}
    }
    set parity [expr {$parity ^ [string match INV* $cell]}]
    set net [dict get $reference_pins $inst A]
  }
  return {}
}

# The fan-in cone of a register's data pin in the reference netlist, built anew in the database. Its leaves
# are ports, taken at the nearest copy of the right parity (nets of skip_nets aside), and registers that the
# database holds under the same name.
proc copy_cone {register pin point skip_nets kind} {
  global reference_pins cone_copies
  set cone_copies {}
  set net [copy_net [dict get $reference_pins $register $pin] $point $skip_nets $kind]
  puts "eco: [dict size [dict filter $cone_copies key gate:*]] cells copied into the cone of $register/$pin"
  return $net
}

proc copy_net {net point skip_nets kind} {
  global cone_copies
  if {[dict exists $cone_copies net:$net]} {
    return [dict get $cone_copies net:$net]
  }
  set copy NULL
  set port [reference_port $net]
  if {[llength $port]} {
    set copy [nearest_port_copy {*}$port $point $skip_nets]
  }
  if {$copy eq "NULL"} {
    set copy [copy_driver $net $point $skip_nets $kind]
  }
  dict set cone_copies net:$net $copy
  return $copy
}

proc copy_driver {net point skip_nets kind} {
  global reference_cells reference_pins reference_drivers cone_copies
  if {![dict exists $reference_drivers $net]} {
    error "eco: reference net $net has no driver and is no port"
  }
  lassign [dict get $reference_drivers $net] inst pin
  set cell [dict get $reference_cells $inst]
  if {[is_sequential $cell]} {
    set register [find_inst $inst]
    if {$register eq "NULL" || [$register findITerm $pin] eq "NULL" || [[$register findITerm $pin] getNet] eq "NULL"} {
      error "eco: the cone reaches register $inst/$pin, which the database lacks"
    }
    return [[$register findITerm $pin] getNet]
  }
  set gate [eco_inst $cell $kind]
  set copy [eco_net $kind]
  [$gate findITerm $pin] connect $copy
  dict set cone_copies gate:$inst [$gate getName]
  dict set cone_copies net:$net $copy
  dict for {input input_net} [dict get $reference_pins $inst] {
    if {$input ne $pin} {
      [$gate findITerm $input] connect [copy_net $input_net $point $skip_nets $kind]
    }
  }
  return $copy
}

# New cells start at the middle of what they connect to, a few rounds so that chains of new cells settle;
# the legalizer then finds their sites.
proc place_new_cells {names} {
  set block [ord::get_db_block]
  set insts [lmap name $names {$block findInst $name}]
  foreach inst $insts {
    $inst setPlacementStatus NONE
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [inst_center $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "eco: [$inst getName] connects to nothing placed"
    }
  }
}

# Cells of the start layout are locked while the new ones are legalized, and get their own status back after.
proc legalize_new_cells {} {
  set start [dict get [read_start_record] insts]
  set block [ord::get_db_block]
  set status {}
  foreach name $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
}

# The repairs may only change what the ECO added: every cell and net of the start layout is held, those that
# were held before stay so. Returns what to release.
proc hold_start {} {
  set record [read_start_record]
  set block [ord::get_db_block]
  set held {}
  foreach name [dict get $record insts] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $record nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# cells and nets that the repairs added take the ECO's prefix too
proc name_new_objects {registers} {
  set record [read_start_record]
  set block [ord::get_db_block]
  set kept {}
  foreach name [concat [dict get $record insts] $registers] {
    dict set kept $name 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [[$inst getMaster] isFiller] || [dict exists $kept $name]} {
      continue
    }
    $inst rename eco_$name
    incr renamed
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match eco_* $name] || [$net isSpecial] || [dict exists $record nets $name]} {
      continue
    }
    $net rename eco_$name
    incr renamed
  }
  puts "eco: $renamed cells and nets renamed with the ECO prefix"
}

# cells added to and taken out of the start
proc report_cell_changes {stage} {
  set block [ord::get_db_block]
  set start {}
  foreach name [dict get [read_start_record] insts] {
    dict set start $name 1
  }
  set added 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {[dict exists $start [$inst getName]]} {
      incr kept
    } else {
      incr added
    }
  }
  puts "$stage: $added cells added, [expr {[dict size $start] - $kept}] removed"
}

# the clock slew at a register's clock pin in every scene
proc report_clock_pin_slew {stage pin_name} {
  foreach scene {slow fast shift_slow shift_fast} {
    set_scene $scene
    set pin [get_pins $pin_name]
    puts [format "%s: clock slew at %s %.1f ps in %s" $stage $pin_name \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $scene]
  }
  set_scene slow
}

# Clock tree leaf nets: nets reached from a clock port through buffers alone, with a register on them.
proc clock_leaf_nets {clock_port} {
  set leaves {}
  set queue [list [port_net $clock_port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the leaf net with the register nearest the new one, which then joins it
proc connect_nearest_leaf {inst clock_port} {
  set here [inst_center $inst]
  set best NULL
  foreach net [clock_leaf_nets $clock_port] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDF* [[$other getMaster] getName]]} {
        set span [distance [inst_center $other] $here]
        if {$best eq "NULL" || $span < $best_distance} {
          set best $net
          set best_distance $span
        }
      }
    }
  }
  [$inst findITerm CLK] connect $best
  puts [format "eco: %s clocked from %s, whose nearest register is %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# Chains of the start layout from its list, chain by chain in shift order
proc start_chains {} {
  global start_dir
  set chains {}
  set channel [open $start_dir/scan_chains.txt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
      dict lappend chains $chain $flop
    }
  }
  close $channel
  return $chains
}

# A new register joins a chain right after the nearest chained register on its own leaf net whose next hop
# is a plain wire, so the hop sees no tree skew. The last register of each chain stays last, since its path to
# the scan output may share cells with logic. The list is written again from the chains as they now run, and
# must equal the start's with the new register alone added.
proc join_scan_chain {inst chains scan_in scan_out} {
  set here [inst_center $inst]
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [read_chain $chain $scan_in $scan_out] head flops
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      set hop [[$flop findITerm QN] getNet]
      if {[[$next findITerm SI] getNet] ne $hop} {
        continue
      }
      set span [distance [inst_center $flop] $here]
      if {[[$flop findITerm CLK] getNet] ne $leaf} {
        incr span 1000000000
      }
      if {$best eq "" || $span < $best_distance} {
        set best [list $chain $flop $next]
        set best_distance $span
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain hop for [$inst getName]"
  }
  lassign $best chain flop next
  [$inst findITerm SI] connect [[$flop findITerm QN] getNet]
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  set si [$next findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  puts "eco: [$inst getName] joins chain $chain between [$flop getName] and [$next getName]"

  set stitched {}
  set before [start_chains]
  set name [plain_name [$inst getName]]
  for {set index 0} {$index < $chains} {incr index} {
    lassign [read_chain $index $scan_in $scan_out] head flops
    set order [lmap flop $flops {plain_name [$flop getName]}]
    set expected [dict get $before $index]
    if {[lsearch -exact -all -inline -not $order $name] ne $expected || [lindex $order end] ne [lindex $expected end]} {
      error "eco: chain $index differs from the start beyond the new register"
    }
    dict set stitched $index [list [clock_root [lindex $flops 0]] $order]
  }
  write_chain_list $stitched $scan_in $scan_out
}

# Touched nets are routed again inside an incremental global route: those whose pins differ from the start
# lose their wires first. A detailed route that finds a pin without access (DRT-1231) names nets that the
# ECO did not touch; their wires go too, and it runs once more.
proc route_touched {} {
  global layout_dir signal_layers top_routing_layer
  set before [dict get [read_start_record] nets]
  global_route -start_incremental
  clear_touched_wires $before
  global_route -end_incremental
  set options [list -output_drc $layout_dir/eco_4_route.drc -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer]
  if {[catch {detailed_route {*}$options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [[ord::get_db_block] findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route: DRT-1231, wires of $cleared more nets cleared"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route {*}$options
  }
  set open [unrouted_nets]
  if {[llength $open]} {
    error "[llength $open] nets without wires: [join [lrange $open 0 9] {, }]"
  }
  return [route_violations $layout_dir/eco_4_route.drc]
}

# fill and the router's rule check on the final wiring, as the frozen finish stage runs them; returns the
# count of rule violations
proc fill_and_check {} {
  global layout_dir
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  check_supply_pins
  check_power_grid -net VDD
  check_power_grid -net VSS
  drt::check_drc -output_file $layout_dir/final.drc
  set open [unrouted_nets]
  if {[llength $open]} {
    error "[llength $open] nets without wires: [join [lrange $open 0 9] {, }]"
  }
  return [route_violations $layout_dir/final.drc]
}

proc write_final {} {
  global layout_dir
  write_db $layout_dir/final.odb
  write_def $layout_dir/final.def
  write_verilog -remove_cells [final_physical_cells] $layout_dir/final.v
  stream_gds final
}
