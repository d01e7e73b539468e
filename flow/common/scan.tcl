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
      if {[string match DFF* $base] || [string match SDF* $base]} {
        if {![string match SDF* $base]} {
          lappend kept "[$inst getName] ($base)"
        }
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

# chains by location: equal slices from west to east, each run down its west half and up its east half,
# so that both ends lie at the north edge where the scan pins are
proc stitch_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice [lrange $flops $first $last]
    set half [expr {[llength $slice] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $slice $half end]]
    set previous [port_net "$scan_in\[$chain\]"]
    foreach entry [concat $down $up] {
      set inst [lindex $entry 2]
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
    lappend lengths [llength $slice]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}
