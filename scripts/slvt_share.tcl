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
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  # a module missing from the netlists is linked as an empty box, which would drop its cells from the count
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ($name)"
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    continue
  }
  incr total
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {[llength $unlinked]} {
  puts "FAIL slvt-share $::env(DESIGN): [llength $unlinked] instances of no netlist or library: [join [lrange $unlinked 0 4] {; }]"
  exit 1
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
