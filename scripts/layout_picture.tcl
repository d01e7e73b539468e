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

# the picture leaves the supply straps out so that the cells show; the database is not written back
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
# a picture of the clock tree keeps only the clock nets' wires and the macros
if {[info exists ::env(CLOCK_NETS_ONLY)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set width_px [expr {[info exists ::env(PNG_WIDTH)] ? $::env(PNG_WIDTH) : 800}]
save_image -width $width_px $::env(PNG_FILE)
