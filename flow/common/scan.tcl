# scan twins: same drive, same edge; DFFHQx4 has none and is kept out by synthesis
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the odb master swap needs equal pins, so each flop is rebuilt as its twin under the same name
proc swap_scan_flops {scan_enable exclude} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Z]+[A-Za-z]*x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
      continue
    }
    if {![dict exists $scan_twins $base]} {
      if {[string match DFF* $base]} {
        lappend kept "[$inst getName] ($base)"
      }
      continue
    }
    set name [$inst getName]
    if {[excluded $name $exclude]} {
      lappend kept "$name (excluded)"
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan twins"
  foreach line $kept {
    puts "scan: not swapped $line"
  }
  return $swapped
}

# clock gates take their test enable from the scan enable, whatever synthesis tied there
proc connect_gate_test_enables {scan_enable} {
  set enable_net [port_net $scan_enable]
  set rewired 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    set constant 0
    if {$net eq "NULL"} {
      set constant 1
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" && [$net getBTermCount] == 0} {
        set constant 1
      } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} {
      if {$net ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $enable_net
      incr rewired
    }
  }
  puts "scan: $gates clock gates, $rewired test enables joined to $scan_enable"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# the clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver_inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# Chains by location, one clock domain a chain: equal slices from west to east, each run down its west half
# and up its east half, so that both ends lie at the north, nearest the scan pins.
proc stitch_chains {chains first_chain scan_in scan_out} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    dict lappend domains [clock_root $inst] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set total 0
  foreach {domain flops} $domains {
    incr total [llength $flops]
  }

  # chains shared out by flop count, at least one a domain
  set shares {}
  set given 0
  foreach {domain flops} $domains {
    set share [expr {max(1, int(floor(double($chains) * [llength $flops] / $total)))}]
    dict set shares $domain $share
    incr given $share
  }
  while {$given < $chains} {
    set best ""
    foreach {domain flops} $domains {
      set load [expr {double([llength $flops]) / [dict get $shares $domain]}]
      if {$best eq "" || $load > $best_load} {
        set best $domain
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }

  set chain $first_chain
  set report {}
  set stitched {}
  foreach {domain flops} $domains {
    set flops [lsort -integer -index 0 $flops]
    set count [dict get $shares $domain]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $flops [expr {$part * [llength $flops] / $count}] [expr {($part + 1) * [llength $flops] / $count - 1}]]
      set half [expr {[llength $slice] / 2}]
      set down [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
      set up [lsort -integer -increasing -index 1 [lrange $slice $half end]]
      set previous [port_net "$scan_in\[$chain\]"]
      set order {}
      foreach entry [concat $down $up] {
        set inst [lindex $entry 2]
        lappend order [plain_name [$inst getName]]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
          $qn connect $previous
        }
      }
      set out [$block findBTerm "$scan_out\[$chain\]"]
      $out disconnect
      $out connect $previous
      lappend report "$chain $domain [llength $slice]"
      dict set stitched $chain [list $domain $order]
      incr chain
    }
  }
  foreach line $report {
    puts "scan: chain $line flops"
  }
  write_chain_list $stitched $scan_in $scan_out
}

proc plain_name {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# Chain list for the hand-off: one line per flop, each chain opened by its clock and scan input and closed by its
# scan output. A chain that the top only passes through names the partition instance and its chain instead.
proc write_chain_list {stitched scan_in scan_out} {
  global layout_dir
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> port chain] && $port eq $scan_out} {
      lappend chains $chain
    }
  }

  set file [open $layout_dir/scan_chains.txt w]
  foreach chain [lsort -integer $chains] {
    if {[dict exists $stitched $chain]} {
      lassign [dict get $stitched $chain] domain order
      puts $file "$chain clock $domain"
      puts $file "$chain in $scan_in\[$chain\]"
      set position 0
      foreach flop $order {
        puts $file "$chain $position $flop"
        incr position
      }
    } else {
      set partition [partition_chain [port_net "$scan_out\[$chain\]"] $scan_out]
      if {$partition eq ""} {
        close $file
        error "scan: $scan_out\[$chain\] is neither stitched nor driven by a partition"
      }
      puts $file "$chain in $scan_in\[$chain\]"
      puts $file "$chain partition $partition"
    }
    puts $file "$chain out $scan_out\[$chain\]"
  }
  close $file
  puts "scan: [llength $chains] chains listed in $layout_dir/scan_chains.txt"
}

# the partition instance and chain whose scan output drives a net, through port buffers, empty if none does
proc partition_chain {net scan_out} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^(.+)\[(\d+)\]$} [[$driver getMTerm] getName] -> pin index] && $pin eq $scan_out} {
        return "[plain_name [$inst getName]] $index"
      }
      return ""
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[input_of $inst] getNet]
  }
  return ""
}

# The next scan input or scan output reached from a net through repeaters: {si ITERM} for the next flop, or
# {out LOAD} where LOAD is the first pin on the net that leads to the scan output.
proc next_on_chain {net scan_out} {
  set queue [list [list $net ""]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] current first
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match "$scan_out\\\[*" [$bterm getName]]} {
        return [list out [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list si $iterm]
      }
      if {[is_repeater $inst] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {$first eq "" ? $iterm : $first}]]
      }
    }
  }
  return {}
}

# flops of a stitched chain in shift order, with the net that feeds the first; the chain must reach its output
proc read_chain {chain scan_in scan_out} {
  lassign [next_on_chain [port_net "$scan_in\[$chain\]"] $scan_out] kind item
  if {$kind ne "si"} {
    error "scan: chain $chain has no flop"
  }
  set head [$item getNet]
  set flops {}
  while {$kind eq "si"} {
    set inst [$item getInst]
    lappend flops $inst
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      error "scan: [$inst getName] on chain $chain drives no net"
    }
    lassign [next_on_chain $qn $scan_out] kind item
  }
  if {$kind ne "out"} {
    error "scan: chain $chain does not reach $scan_out"
  }
  return [list $head $flops]
}

# Chains are stitched again once the clock tree stands: each chain keeps its flops, ends and the order in which
# it first meets each leaf net of the tree, but runs through all flops of one leaf net before it moves on. Hops
# inside a leaf net see no tree skew, so only the hops between leaf nets can need hold delay.
proc stitch_chains_by_leaf {chains first_chain scan_in scan_out} {
  set stitched {}
  set before 0
  set after 0
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    lassign [read_chain $chain $scan_in $scan_out] head flops
    set groups {}
    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf $inst
      if {$previous ne "" && $leaf ne $previous} {
        incr before
      }
      set previous $leaf
    }
    incr after [expr {[dict size $groups] - 1}]

    # The last flop stays last: the path from its QN to the scan output may share an inverter with logic, so
    # that path is never moved to another flop.
    set last [lindex $flops end]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set members [dict get $groups $last_leaf]
    set members [lsearch -all -inline -not -exact $members $last]
    dict unset groups $last_leaf
    dict set groups $last_leaf [concat $members [list $last]]

    set net $head
    set order {}
    dict for {leaf members} $groups {
      foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        lappend order [plain_name [$inst getName]]
      }
    }
    dict set stitched $chain [list [clock_root [lindex $flops 0]] $order]
  }
  puts "scan: $before hops between leaf nets of the tree before stitching again, $after after"
  write_chain_list $stitched $scan_in $scan_out
}
