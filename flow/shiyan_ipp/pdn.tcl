set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/grid.tcl
source $flow_dir/settings.tcl
load_checkpoint 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps share the partitions' phase: M5 from their west edges and M6 from their south edges, so that the
# strips' straps miss the partitions' pins and the M8 straps lie over the partitions' M6 supply pins.
proc phase {value pitch} {
  return [format %.3f [expr {fmod($value, $pitch)}]]
}
set m5_pitch [dict get $m5_strap pitch]
set m6_pitch [dict get $m6_strap pitch]
set m5_offset [phase [expr {$partition_x + [dict get $m5_strap offset]}] $m5_pitch]
set m6_offset [phase [expr {$partition_y + [dict get $m6_strap offset]}] $m6_pitch]
set m6_pair [expr {[dict get $m6_strap width] + [dict get $m6_strap spacing]}]

# M8 pairs every second M6 pair: power over a power strap, ground over the next pair's ground strap
set m8_width 1.0
set m8_pitch [expr {2 * $m6_pitch}]
set m8_ground_offset [format %.3f [expr {$m6_offset + $m6_pitch + $m6_pair}]]

# M9 carries the bumps' straps
set m9_width 1.6
set m9_pitch 24.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m6_offset -nets VDD
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_ground_offset -nets VSS
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: kept clear of the core straps, with their M6 pins on the M8 straps
define_pdn_grid -name partitions -macro -cells {ipp_port} -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M8} -ongrid {M7} -min_width_layers {M7}

# master stores: M4 supply bars to the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M6 to M8: single via stacks in columns on fixed free M7 tracks, one column every 1.92 um, each landing of
# minimum width and just over the least M7 area, so that M7 keeps its signal tracks
set landing_step 1.92
set landing_phase 0.080
set landing_half_length 0.035
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m8 [$tech findLayer M8]

proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# pdngen makes one stack for each overlap; those give way to the columns
proc on_m7 {sbox} {
  global m7
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    return [expr {$via ne "NULL" && ([$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7)}]
  }
  return [expr {[$sbox getTechLayer] eq $m7}]
}

set landings 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[on_m7 $sbox]} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  set lower [supply_boxes $net $m6]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ipp_port"} {
      continue
    }
    foreach pair [[$inst findITerm $net_name] getGeometries] {
      lassign $pair layer rect
      if {$layer eq $m6} {
        lappend lower [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [supply_boxes $net $m8] {
    lassign $upper ux1 uy1 ux2 uy2
    foreach box $lower {
      lassign $box lx1 ly1 lx2 ly2
      if {$ly1 < $uy1 || $ly2 > $uy2} {
        continue
      }
      set y [expr {($ly1 + $ly2) / 2}]
      set from [expr {max($lx1, $ux1) / double($unit) + 0.2}]
      set to [expr {min($lx2, $ux2) / double($unit) - 0.2}]
      set column [expr {int(ceil(($from - $landing_phase) / $landing_step))}]
      for {set x [expr {$landing_phase + $column * $landing_step}]} {$x <= $to} {set x [expr {$x + $landing_step}]} {
        set xdb [expr {round($x * $unit)}]
        odb::dbSBox_create $swire $via67 $xdb $y STRIPE
        odb::dbSBox_create $swire $via78 $xdb $y STRIPE
        set half [expr {round($landing_half_length * $unit)}]
        odb::dbSBox_create $swire $m7 [expr {$xdb - 16}] [expr {$y - $half}] [expr {$xdb + 16}] [expr {$y + $half}] DRCFILL
        incr landings
      }
    }
  }
}
puts "pdn: $landings via stacks from M6 to M8"
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites on every second M9 strap of a net, 48 um apart along it, the ground rows halfway between the power
# rows; written as sign-off's feed points
set bump_pitch 48.0
set m9 [$tech findLayer M9]
set out [open $layout_dir/bumps.toml w]
foreach net_name {VDD VSS} first_row {12.0 36.0} {
  set straps {}
  foreach box [supply_boxes [$block findNet $net_name] $m9] {
    lappend straps [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $unit}]
  }
  set points {}
  set index 0
  foreach x [lsort -real $straps] {
    if {$index % 2 == 0} {
      for {set y $first_row} {$y < $die_height - $core_margin} {set y [expr {$y + $bump_pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    incr index
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: [llength $points] $net_name bump sites"
}
close $out
save_checkpoint 2_pdn
