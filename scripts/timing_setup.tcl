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

# Both levels' final netlists linked flat, with each level's extracted parasitics, the partition's once for each
# of its instances, which are returned. The mode's constraints come last, as sign-off reads them: the port delays
# then take their reference register from the annotated wires.
proc read_flat_design {sdc_file} {
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design shiyan_ipp
  read_spef $::env(TOP_SPEF)
  set partitions [get_cells -filter "ref_name == ipp_port" *]
  foreach inst $partitions {
    read_spef -path [get_full_name $inst] $::env(PORT_SPEF)
  }
  read_mode_constraints $sdc_file
  return $partitions
}

# Drivers whose loads carry no extracted parasitics. Drivers without loads, such as unused memory outputs and
# carry outputs, have no net in the parasitics and are left out.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set counts 0
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      incr counts
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      error "unread line in the annotation report: $line"
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "the annotation report names $name, which is no pin or port"
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                           [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend found $name
    }
  }
  if {$counts != 2} {
    error "the annotation report gives no driver counts"
  }
  return $found
}
