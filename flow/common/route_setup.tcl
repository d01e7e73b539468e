# Stages after placement time both modes at two corners in one session: setup at the slow corner, hold at
# both. The design has no generated clock, so the corners share no latency through a divider.
proc load_corners {checkpoint} {
  global layout_dir
  read_db $layout_dir/$checkpoint.odb
  set libraries {}
  foreach {corner kit_corner extra} {slow SS EXTRA_LIBERTY fast FF EXTRA_LIBERTY_FAST} {
    set files [liberty_files $kit_corner]
    if {[info exists ::env($extra)]} {
      lappend files {*}$::env($extra)
    }
    foreach lib $files {
      read_liberty $lib
    }
    dict set libraries $corner $files
  }
  set_mode func
  set_mode shift
  foreach corner {slow fast} {
    define_scene $corner -mode func -liberty [dict get $libraries $corner]
    define_scene shift_$corner -mode shift -liberty [dict get $libraries $corner]
  }
  read_constraints
  set_scene slow
}

# The nets into the named input pins of every instance of a partition keep their wiring through the repairs:
# no buffer is put on them.
proc keep_partition_nets {master pins} {
  foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin $pins {
      set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/$pin]]
    }
  }
}

# hold repair on the extracted wires of the route stage, with the settings' margin
proc repair_route_hold {} {
  repair_hold $::route_hold_margin
}

# Once the tree is built, port delays refer to the registers' mean clock arrival, which the constraints find
# only when ::clock_tree_built is set.
proc read_constraints {} {
  foreach mode {func shift} {
    read_sdc -mode $mode [string map [list .func.sdc .$mode.sdc] $::env(SDC_FILE)]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

# Sign-off judges slew and load on nets that case analysis holds constant too, the scan enable's tree among
# them, so this repair runs with the test controls free and the constraints are read again after it.
proc repair_design_unheld {} {
  set held [get_ports -quiet {scan_en test_mode}]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $held
  }
  set_mode func
  repair_design
  read_constraints
}

# clock path slew limit of the constraints, or empty
proc clock_path_slew_limit {sdc_file} {
  set channel [open $sdc_file]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set limit ""
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} {
        set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
        break
      }
    }
  }
  return $limit
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock arrival at a pin, midway between early and late
proc clock_midpoint {pin_name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# Memory clock pins are sinks of the register tree, so the tree builder balances them with the registers.
# Each memory's arrival is reported against the registers' mean.
proc report_memory_clocks {clock} {
  set mean [mean_clock_arrival $clock slow]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "ipp_port"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        puts [format "clock: %s at %+.1f ps from the registers' mean of %.1f ps at the slow corner" $pin_name \
          [expr {[clock_midpoint $pin_name slow] - $mean}] $mean]
      }
    }
  }
}

# The stage stops on any clock pin over the constraints' clock-path limit at the slow corner, in either mode.
proc stop_on_clock_slew {stage} {
  set over {}
  set checked 0
  foreach {scene mode} {slow func shift_slow shift} {
    set limit [clock_path_slew_limit [string map [list .func.sdc .$mode.sdc] $::env(SDC_FILE)]]
    if {$limit eq ""} {
      error "$stage: the $mode constraints set no clock-path slew limit"
    }
    set_scene $scene
    set worst 0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      incr checked
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        lappend over [format "%s %.1f ps (%s)" [get_full_name $pin] $slew $scene]
      }
    }
    puts [format "%s: worst clock slew %.1f ps at %s in %s, limit %s ps" $stage $worst $worst_pin $scene $limit]
  }
  set_scene slow
  if {!$checked} {
    error "$stage: no clock pin found for the clock slew stop"
  }
  if {[llength $over]} {
    error "$stage: [llength $over] clock pins over the clock-path limit: [join [lrange $over 0 9] {; }]"
  }
}

# clock latency and skew
proc report_clock_figures {stage} {
  foreach corner {slow fast} {
    puts "$stage: clock latency at $corner"
    report_clock_latency -corner $corner -include_internal_latency -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
}

# setup at the slow corner, hold at both, and hold of the shift mode
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "$stage: worst setup and hold at $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner [worst_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
    puts [format "%s: shift %s hold %.1f ps" $stage $corner [worst_slack -corner shift_$corner -min]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# corner figures for the run table
proc write_route_metrics {stage overflow drc} {
  global layout_dir
  set out [open $layout_dir/$stage.metrics a]
  foreach corner {slow fast} {
    puts $out "wns_${corner}_ps [format %.1f [expr {min(0.0, [worst_slack -corner $corner -max])}]]"
    puts $out "hold_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]"
    puts $out "hold_shift_${corner}_ps [format %.1f [worst_slack -corner shift_$corner -min]]"
  }
  puts $out "overflow $overflow"
  puts $out "drc $drc"
  close $out
}

# markers in a router report; a missing report counts as none
proc route_violations {report} {
  if {![file exists $report]} {
    puts "route: no marker report at $report"
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "route: $count markers in $report"
  return $count
}

# extracted parasitics reach the timer through SPEF, which serves both corners on this kit
proc read_extraction {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The routed level on its extracted wires. Where the settings ask for it, the constraints are read again, so
# that the port delays count from the routed tree's mean clock arrival, as sign-off counts them.
proc read_routed_wires {checkpoint} {
  global layout_dir constraints_after_extraction
  read_extraction $layout_dir/$checkpoint.spef
  if {$constraints_after_extraction} {
    read_constraints
  }
  report_corners $checkpoint
}

# figures of the routed level, and its checkpoint unless a clock pin is over the slew limit
proc save_routed {checkpoint drc} {
  report_register_groups 2000
  report_stage $checkpoint
  write_route_metrics $checkpoint 0 $drc
  stop_on_clock_slew $checkpoint
  save_checkpoint $checkpoint
}

# port registers against the mean clock arrival, the figure that sign-off bounds
proc report_port_registers {stage clock} {
  set port_pins {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_pins [get_full_name $pin] 1
  }
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set low 0.0
    set high 0.0
    set count 0
    dict for {pin latency} $pins {
      if {![dict exists $port_pins [get_full_name [$pin instance]]]} {
        continue
      }
      incr count
      set low [expr {min($low, $latency - $mean)}]
      set high [expr {max($high, $latency - $mean)}]
    }
    puts [format "%s: %s mean register clock arrival %.1f ps, %d port registers from %+.1f to %+.1f ps" \
      $stage $corner $mean $count $low $high]
  }
}

# cells without logic, left out of the netlists
proc final_physical_cells {} {
  set cells {}
  foreach flavour {R L SL} {
    lappend cells TAPCELL_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  return $cells
}

# GDS from the final DEF and the cells' layouts; the memories have no layout in the kit
proc stream_gds {name} {
  global platform_dir layout_dir
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  set gds {}
  foreach flavour {R L SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  }
  lappend lefs {*}[lsort [glob $platform_dir/lef/fake*.lef]]
  if {[info exists ::env(EXTRA_LEF)]} {
    lappend lefs {*}$::env(EXTRA_LEF)
  }
  if {[info exists ::env(EXTRA_GDS)]} {
    lappend gds {*}$::env(EXTRA_GDS)
  }
  exec klayout -zz -r $::route_gds_script -rd tech=$platform_dir/KLayout/asap7.lyt -rd layout_def=$layout_dir/$name.def \
    -rd lefs=[join $lefs] -rd gds=[join $gds] -rd empty=fake(ram|regfile).* -rd out=$layout_dir/$name.gds >@ stdout 2>@ stderr
}
set route_gds_script [file join [file dirname [file normalize [info script]]] route_gds.py]

# slew index and values of a clock tree path table in a block's timing view
proc view_table {lib_file timing_type} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : $timing_type" $text]
  if {$at < 0} {
    error "$lib_file has no $timing_type"
  }
  regexp -start $at {values\("([^"]+)"\)} $text -> values
  regexp {index_1\("([^"]+)"\)} [string range $text [string first "lu_table_template(template_2)" $text] end] -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Each partition's registers are clocked at its pin's arrival plus the insertion delay of its timing view,
# taken midway between the view's shortest and longest clock tree path at the pin's slew. Chain hops want
# these equal, and the paths from the top equal to the top's own registers.
proc partition_clock_offsets {clock master} {
  set view [lindex $::env(EXTRA_LIBERTY) 0]
  set shortest [view_table $view min_clock_tree_path]
  set longest [view_table $view max_clock_tree_path]
  set mean [mean_clock_arrival $clock slow]
  set offsets {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set pin [get_pins [get_full_name $inst]/$clock]
    set arrival [clock_midpoint [get_full_name $pin] slow]
    set slew [get_property $pin slew_max_rise]
    set insertion [expr {([interpolate $shortest $slew] + [interpolate $longest $slew]) / 2}]
    dict set offsets [get_full_name $inst] [list [expr {$arrival + $insertion - $mean}] $arrival $slew $insertion]
  }
  return $offsets
}

proc report_partition_clocks {stage clock master} {
  set estimates {}
  dict for {name entry} [partition_clock_offsets $clock $master] {
    lassign $entry offset arrival slew insertion
    lappend estimates $offset
    puts [format "%s: %s pin %.1f ps (slew %.1f), insertion %.1f ps, registers %+.1f ps from the top's mean" \
      $stage $name $arrival $slew $insertion $offset]
  }
  if {[llength $estimates]} {
    puts [format "%s: partitions' registers spread over %.1f ps, top registers' mean %.1f ps at the slow corner" $stage \
      [expr {[tcl::mathfunc::max {*}$estimates] - [tcl::mathfunc::min {*}$estimates]}] [mean_clock_arrival $clock slow]]
  }
}

proc partition_offset {name clock master} {
  return [lindex [dict get [partition_clock_offsets $clock $master] $name] 0]
}

# delay buffers at a partition's clock pin, from the pin up
proc delay_chain {name clock} {
  set chain {}
  set net [[[[ord::get_db_block] findInst $name] findITerm $clock] getNet]
  while 1 {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match ${name}_clock_delay* [$buffer getName]]} {
      return $chain
    }
    lappend chain [$buffer getName]
    set net [[input_of $buffer] getNet]
  }
}

# Each buffer of a partition's delay chain, from the pin up, takes the cell that brings the partition's registers
# closest to the top's mean. A resize keeps every wire, so that on extracted wires the chain is only resized.
proc size_delay_chain {name clock master cells} {
  foreach buffer [delay_chain $name $clock] {
    set best {}
    foreach cell $cells {
      replace_cell [get_cells $buffer] $cell
      set offset [partition_offset $name $clock $master]
      if {![llength $best] || abs($offset) < abs([lindex $best 1])} {
        set best [list $cell $offset]
      }
    }
    replace_cell [get_cells $buffer] [lindex $best 0]
  }
  return [partition_offset $name $clock $master]
}

proc chain_masters {name clock} {
  return [lmap buffer [delay_chain $name $clock] {[[[ord::get_db_block] findInst $buffer] getMaster] getName}]
}

# The delay buffers at a partition's clock pin come in steps of 20 to 45 ps, coarser than the tolerance. With
# insert set, a partition whose registers lead the top's mean gains buffers until it is within the tolerance,
# and then the chain is sized.
proc trim_partition_clocks {clock master tolerance cells insert} {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set name [get_full_name $inst]
    foreach buffer [delay_chain $name $clock] {
      unset_dont_touch [get_cells $buffer]
    }
    while {$insert && [llength [delay_chain $name $clock]] < 4 && [partition_offset $name $clock $master] < -$tolerance} {
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $name/$clock] -buffer_name ${name}_clock_delay \
        -net_name ${name}_clock_delay
      estimate_parasitics -placement
    }
    size_delay_chain $name $clock $master $cells
    foreach buffer [delay_chain $name $clock] {
      set_dont_touch [get_cells $buffer]
    }
    puts [format "clock: %s registers %+.1f ps from the top's mean after the trim, delay chain %s" $name \
      [partition_offset $name $clock $master] [join [chain_masters $name $clock] {, }]]
  }
}

# place beside the root buffer of a clock port, for the delay chain at the root
proc chain_place {port} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    }
  }
  error "[$port getName] drives no cell"
}

# pins of every signal net with the place and cell of their instances, to find the nets that an edit touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

# Wires of nets whose pins changed or moved are taken out, so that detailed routing routes them anew.
proc clear_touched_wires {before} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "route: wires of $cleared touched nets cleared"
}

# signal nets of two pins or more without a wire
proc unrouted_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend open [$net getName]
    }
  }
  return $open
}
