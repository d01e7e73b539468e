set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [lsort [glob -nocomplain $platform_dir/lef/fake*.lef]] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# supply straps, routing obstructions, metal fill and filler cells are left out so that the cells and signal wires show
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]] || [string match *DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# the cells that the ECO added, found by their name, and the window around them
set added {}
foreach pattern $::env(ECO_CELLS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend added $inst
    }
  }
}
if {[llength $added] == 0} {
  error "eco picture: no cell matches $::env(ECO_CELLS)"
}
set dbu [$block getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
# only the wires of the nets that the added cells touch are drawn
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set margin [expr {5 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco picture: [llength $added] cells and [dict size $touched] nets in $area um"
set width_px [expr {[info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 800}]
save_image -area $area -width $width_px $::env(PNG_FILE)
