set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/../ipp_port/settings.tcl

load_start
write_start_record $layout_dir/start.txt
read_reference $::env(REFERENCE_NETLIST)
set block [ord::get_db_block]

# counter registers and their clock gates
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_counters\.g_counter\\?\[\d+\\?\]\.value\\?\[\d+\\?\]} $name]} {
    lappend endpoints [$inst findITerm D]
  } elseif {[regexp {^u_counters\.g_counter\\?\[\d+\\?\]\.u_gate\.u_icg$} $name]} {
    lappend endpoints [$inst findITerm ENA]
  }
}
if {[llength $endpoints] != 264} {
  error "eco: [llength $endpoints] counter registers and clock gates, not 256 and 8"
}
set endpoint_pins {}
foreach iterm $endpoints {
  dict set endpoint_pins [$iterm getId] 1
}

# copies of the reset, each with its parity against rst_n
set reset_parity {}
foreach entry [port_copies rst_n {}] {
  lassign $entry net parity
  dict set reset_parity [$net getName] $parity
}

# Cones from the counters back to registers, ports and reset copies. Every pin on a reset copy inside them
# is a target, where the reset enters the counters' logic.
set cone {}
set targets {}
foreach endpoint $endpoints {
  set queue [list [$endpoint getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || [dict exists $reset_parity [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [is_sequential [[$driver getMaster] getName]]} {
      continue
    }
    dict set cone [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[dict exists $reset_parity [[$iterm getNet] getName]]} {
        dict set targets [$iterm getId] $iterm
      } else {
        lappend queue [$iterm getNet]
      }
    }
  }
}

# A gate that takes the reset must feed the counters alone, through other gates of the cones.
set outside {}
set queue {}
dict for {id iterm} $targets {
  lappend queue [$iterm getInst]
}
set seen {}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  foreach bterm [[output_net $inst] getBTerms] {
    lappend outside [$bterm getName]
  }
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal] || [dict exists $endpoint_pins [$iterm getId]]} {
      continue
    }
    if {[dict exists $cone [[$iterm getInst] getName]]} {
      lappend queue [$iterm getInst]
    } else {
      lappend outside "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $outside]} {
  error "eco: reset gates of the counters also feed [join [lrange $outside 0 9] {, }]"
}
puts "eco: [dict size $targets] reset pins in the cones of [llength $endpoints] counter registers and clock gates, [dict size $cone] gates"

# The reset pins are taken in groups. A copy of the reset that serves the counters alone is taken whole at
# its first repeater, so that its buffering serves again; on shared copies the counters' pins move.
set target_pins {}
dict for {id iterm} $targets {
  dict set target_pins $id 1
}
proc counters_only {net} {
  global target_pins counters_only_memo
  set name [$net getName]
  if {[info exists counters_only_memo($name)]} {
    return $counters_only_memo($name)
  }
  set only [expr {[$net getBTermCount] == 0}]
  foreach iterm [$net getITerms] {
    if {!$only} {
      break
    }
    if {![$iterm isInputSignal] || [dict exists $target_pins [$iterm getId]]} {
      continue
    }
    set inst [$iterm getInst]
    set only [expr {[is_repeater $inst] && [output_net $inst] ne "NULL" && [counters_only [output_net $inst]]}]
  }
  set counters_only_memo($name) $only
  return $only
}
set roots {}
set moved {}
dict for {name parity} $reset_parity {
  set net [$block findNet $name]
  set driver [driver_inst $net]
  if {[counters_only $net]} {
    if {$driver ne "NULL" && ![counters_only [[input_of $driver] getNet]]} {
      lappend roots [input_of $driver]
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $target_pins [$iterm getId]]} {
      dict lappend moved $name $iterm
    }
  }
}
set skip_nets {}
foreach iterm $roots {
  lappend skip_nets [[output_net [$iterm getInst]] getName]
}

# the new register, with the reference's name and the frozen scan swap's cell for it
set clear_name ""
foreach name [dict keys $reference_cells] {
  if {[regexp {^u_lookup\.u_update\.counter_clear(\$|$)} $name]} {
    set clear_name $name
  }
}
if {$clear_name eq ""} {
  error "eco: the reference netlist has no u_lookup.u_update.counter_clear"
}
regexp {^([A-Z]+[A-Za-z]*x[0-9]+)_ASAP7_75t_(R|L|SL)$} [dict get $reference_cells $clear_name] -> base flavour
set clear [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour] $clear_name]
set clear_n [odb::dbNet_create $block eco_counter_clear_n]
[$clear findITerm QN] connect $clear_n

# its data cone, copied next to the update chain's input buffers
set sum_x 0
set sum_y 0
set count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^upd_in_(valid|op|addr)} [$bterm getName]]} {
    lassign [inst_center [[lindex [[$bterm getNet] getITerms] 0] getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set update_inputs [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
[$clear findITerm D] connect [copy_cone $clear_name D $update_inputs $skip_nets clear]

# keep = rst_n && !counter_clear, and its inverse for the enables. It is made once for each copy of the reset
# that the counters use, beside that copy's own loads: an AND of the copy, or a NAND of the nearest plain copy
# behind an inverted one. The reset keeps its own buffers and hold delays up to there.
proc plain_copy {net} {
  global reset_parity
  while {[dict get $reset_parity [$net getName]]} {
    set net [[input_of [driver_inst $net]] getNet]
  }
  return $net
}
set groups {}
foreach iterm $roots {
  dict lappend groups [[$iterm getNet] getName] $iterm
}
dict for {name iterms} $moved {
  dict lappend groups $name {*}$iterms
}
set moved_pins 0
dict for {name iterms} $groups {
  set net [$block findNet $name]
  set count [llength $iterms]
  if {[dict get $reset_parity $name]} {
    set gate [eco_inst NAND2[expr {$count <= 8 ? "x1" : "x2"}]_ASAP7_75t_R keep_n]
  } else {
    set gate [eco_inst AND2[expr {$count <= 8 ? "x2" : $count <= 24 ? "x4" : "x6"}]_ASAP7_75t_R keep]
  }
  set keep [odb::dbNet_create $block [$gate getName]_net]
  [$gate findITerm A] connect [plain_copy $net]
  [$gate findITerm B] connect $clear_n
  [$gate findITerm Y] connect $keep
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $keep
  }
  if {[dict exists $moved $name]} {
    incr moved_pins $count
  }
  puts "eco: $count pins of $name moved to [$keep getName]"
}
puts "eco: [expr {[dict size $targets] - $moved_pins}] reset pins behind [llength $roots] counters-only copies, $moved_pins moved"

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
lappend new_cells $clear_name
place_new_cells $new_cells
report_cell_changes eco_1_patch
save_checkpoint eco_1_patch
