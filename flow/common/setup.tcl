set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set design $::env(DESIGN)
set_thread_count $::env(LAYOUT_THREADS)

# library views
set cell_flavours {R L SL}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc liberty_files {corner} {
  global platform_dir cell_flavours cell_groups cell_dates
  set files {}
  foreach flavour $cell_flavours {
    foreach group $cell_groups {
      set stem $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_[dict get $cell_dates $group].lib
      foreach candidate [list $stem $stem.gz] {
        if {[file exists $candidate]} {
          lappend files $candidate
          break
        }
      }
    }
  }
  # memories have one typical view, used at every corner
  foreach lib [lsort [glob -nocomplain $platform_dir/lib/NLDM/fake*.lib]] {
    lappend files $lib
  }
  return $files
}

# files named in an environment variable, none if it is unset
proc env_files {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [regexp -all -inline {\S+} $::env($name)]
}

proc read_corner {corner} {
  foreach lib [concat [liberty_files $corner] [env_files EXTRA_LIBERTY]] {
    read_liberty $lib
  }
}

proc load_netlist {} {
  global design platform_dir cell_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [lsort [glob -nocomplain $platform_dir/lef/fake*.lef]] {
    read_lef $lef
  }
  foreach lef [env_files EXTRA_LEF] {
    read_lef $lef
  }
  read_corner SS
  read_verilog $::env(NETLIST)
  link_design $design
  read_sdc $::env(SDC_FILE)
}

proc load_checkpoint {name} {
  global layout_dir
  read_db $layout_dir/$name.odb
  read_corner SS
  read_sdc $::env(SDC_FILE)
}

proc save_checkpoint {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  # taps are physical only, so the netlist for equivalence and simulation leaves them out
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $layout_dir/$name.v
}

# Wire values for estimates; the platform leaves M8 and M9 without resistance, which stops the grid analysis,
# so they take the extraction rules' values. The derates come with the constraints.
proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# repairs keep to the cells that the scan netlist and sign-off allow
proc set_cell_choices {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
}

# Hold is repaired with the kit's delay cells, which the other repairs leave alone: one delay cell holds a port
# or memory input where three to five small buffers did.
# The port buffers stay as they are, or the repair makes them delay cells that would slow the setup side of
# every port path.
proc repair_hold {margin} {
  set port_buffers [get_cells -quiet -filter "ref_name =~ BUF*" {input* output*}]
  set_dont_touch $port_buffers
  unset_dont_use {HB*_ASAP7*}
  repair_timing -hold -hold_margin $margin
  set_dont_use {HB*_ASAP7*}
  unset_dont_touch $port_buffers
}
