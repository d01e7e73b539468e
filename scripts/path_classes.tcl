source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner

# one level's final netlist and parasitics, or both levels linked flat
set level $::env(LEVEL)
if {$level eq "flat"} {
  read_flat_design $::env(SDC_FILE)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  read_mode_constraints $::env(SDC_FILE)
}

# Classes by the register or pin at either end, first match wins. A path belongs to the class of its endpoint
# where that has one, else to its startpoint's.
set classes {
  gate_enable   {*u_icg/ENA *u_icg/SE *_gate*/ENA *_gate*/SE}
  memory        {*u_ram.u_ram/* *u_control_ram.u_ram/* *u_node_ram*/* *u_result_ram*/* *.u_ram/*}
  vcrc          {*u_vcrc.* *send_vcrc*}
  update_chain  {*u_update.* *u_chain.* *u_engine.* *upd_* *sts_*}
  counters      {*u_counters.* *read_counter* *counter_*}
  tree_compare  {*compare_key* *issued_key* *leaf_* *level1_* *u_root.*}
  result        {*result_* *u_table.* *u_rewrite.* *packet_rewrite* *patch_*}
  input_credit  {*u_input_buffer.* *u_ingress.* *u_credit_return.* *u_vl_queues.*}
  egress        {*u_egress.*}
  config        {*u_axi.*}
}

proc pin_class {name} {
  global classes
  foreach {class patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

proc path_class {start end start_clock end_clock} {
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
    return port_budget
  }
  set class [pin_class $end]
  if {$class eq "other"} {
    set class [pin_class $start]
  }
  return $class
}

# endpoints under the slack limit, 0 ps unless given
set label "$level $::env(MODE) $corner"
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0}]
set worst_slack [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
set paths [find_timing_paths -path_delay max -slack_max $limit -group_path_count 200000 -endpoint_path_count 1 \
  -sort_by_slack]
puts [format "paths %s: %d endpoints under %s ps, worst %.1f ps" $label [llength $paths] $limit $worst_slack]
set found {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set class [path_class $start $end $start_clock $end_clock]
  dict lappend found $class [list [get_property $path slack] $start $end]
}
foreach class [lsort [dict keys $found]] {
  set members [dict get $found $class]
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member 0]}]
  }
  set worst [lindex $members 0]
  puts [format "class %s %s: %d endpoints, worst %.1f ps, total %.1f ps" $label $class [llength $members] \
    [lindex $worst 0] $total]
  foreach member [lrange $members 0 2] {
    puts [format "  %8.1f  %s -> %s" {*}$member]
  }
}

# the worst path of each class in full
foreach class [lsort [dict keys $found]] {
  set worst [lindex [dict get $found $class] 0]
  puts "\nworst path of class $class"
  report_checks -path_delay max -from [lindex $worst 1] -to [lindex $worst 2] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
