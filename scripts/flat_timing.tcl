source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner

set partitions [read_flat_design $::env(SDC_FILE)]

# With scan_en held at 1 the timer passes no clock edge through a clock gate, so the gated registers would go
# untimed in shift mode. Left free, scan_en times both inputs of every scan flop, a superset of the shift paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set label "flat $mode $corner"
if {[catch {unannotated_loaded_drivers} missing]} {
  puts "FAIL flat-timing $label: $missing"
  exit 1
}
if {[llength $missing]} {
  puts "FAIL flat-timing $label: [llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {; }]"
  exit 1
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_clock_skew -setup
report_clock_skew -hold
# late clock arrival at the registers of the top and of each partition
set arrivals {}
set main_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
foreach pin [all_registers -clock $main_clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group [expr {[string match u_port*/* $name] ? [lindex [split $name /] 0] : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    dict lappend arrivals $group $arrival
  }
}
dict for {group values} $arrivals {
  set sorted [lsort -real $values]
  puts [format "clock %s %s: %d registers, late arrival mean %.1f ps, from %.1f to %.1f ps" $label $group \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# worst slack of each boundary class
proc class_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}
set classes [list \
  link [list -from [get_ports -quiet lnk*]] \
  credit [list -to [get_ports -quiet crd*]] \
  crossbar-data [list -to [get_ports -quiet {xbr*_valid xbr*_data* xbr*_last xbr*_abort}]] \
  crossbar-ready [list -from [get_ports -quiet xbr*_ready]] \
  chain-hops [list -through [get_pins -quiet {u_port*/upd_in* u_port*/sts_in*}]] \
  reset [list -through [get_pins -quiet u_port*/rst_n]] \
  reset-pins [list -from [get_ports -quiet {core_rst_n cfg_rst_n}]] \
  scan [list -through [get_pins -quiet u_port*/scan_in*]] \
  axi [list -from [get_ports -quiet axi_*]] \
]
foreach {class options} $classes {
  if {![llength [lindex $options 1]]} {
    puts "FAIL flat-timing $label: class $class matches no pin"
    exit 1
  }
  set class_setup [class_slack max {*}$options]
  set class_hold [class_slack min {*}$options]
  set required [expr {$mode eq "shift" ? $class eq "scan" : $class ne "scan"}]
  if {$required && ($class_setup eq "" || $class_hold eq "")} {
    puts "FAIL flat-timing $label: class $class has no timed path"
    exit 1
  }
  puts [format "class %s %s: setup %s ps, hold %s ps" $label $class \
    [expr {$class_setup eq "" ? "unconstrained" : [format %.1f $class_setup]}] \
    [expr {$class_hold eq "" ? "unconstrained" : [format %.1f $class_hold]}]]
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set cells [llength [get_cells -hierarchical *]]
puts [format "%s: %d instances, %d partitions, setup %.1f ps, hold %.1f ps" $label $cells [llength $partitions] $setup $hold]
if {[llength $partitions] != 4} {
  puts "FAIL flat-timing $label: [llength $partitions] partition instances, the block has four"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts [format "FAIL flat-timing %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  exit 1
}
puts [format "PASS flat-timing %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
