source [file join [file dirname [info script]] timing_setup.tcl]
read_corner_libraries $corner

# SLVT cells over all standard cells of a level's final netlist, the partition's copies included at the top;
# memories and hardened blocks are no standard cells
set limit 28.0
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
set total 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    continue
  }
  incr total
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {!$total} {
  puts "FAIL slvt-share $::env(DESIGN): no standard cells found"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt-share %s: %d SLVT of %d cells, %.2f%%, limit %.0f%%" $verdict $::env(DESIGN) $slvt $total $share $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
