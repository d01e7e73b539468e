source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner

# both levels' final netlists, linked flat, with each level's extracted parasitics; the partition's file is
# read once for each of its instances
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design shiyan_ipp
read_mode_constraints $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == ipp_port" *]
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $::env(PORT_SPEF)
}

set label "flat $mode $corner"
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_clock_skew -setup
report_clock_skew -hold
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
