set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# cell libraries of one corner; the memories have one typical view for every corner
proc read_corner_libraries {corner} {
  global platform_dir
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit_corner}_nldm_$date.lib
      set found [glob -nocomplain $stem $stem.gz]
      if {![llength $found]} {
        error "no $corner library for $group $flavour"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach lib [lsort [glob $platform_dir/lib/NLDM/fake*.lib]] {
    read_liberty $lib
  }
  if {[info exists ::env(EXTRA_LIBERTY)]} {
    foreach lib $::env(EXTRA_LIBERTY) {
      read_liberty $lib
    }
  }
}

# constraints of the mode against the built tree
proc read_mode_constraints {sdc_file} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
