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

# M8 carries a pair over every M6 pair, each strap over its own row of cuts, so that a strip with a single M6 pair
# still gets stacks of both nets. Between the pairs lie fill straps of the nets in turn, which spread the current
# across to the M9 straps. No M8 strap reaches 0.5 um, from which the gaps would have to grow to 0.5 um.
set m8_width 0.48
set m8_gap 0.12
set m6_pair [expr {[dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set m8_offset [format %.3f [expr {$m6_offset + ($m6_pair - $m8_gap - $m8_width) / 2}]]
set fill_count 7
set fill_width 0.46
set fill_space [expr {($m6_pitch - 2 * $m8_width - $m8_gap - $fill_count * $fill_width) / ($fill_count + 1)}]
set fill_offset [expr {$m8_offset + 1.5 * $m8_width + $m8_gap + $fill_space + $fill_width / 2}]

# M9 pairs every 6 um, their power and ground straps either side of each partition's middle, which takes a bump
# column of each net
set m9_width 2.0
set m9_pitch 6.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set partition_box [[$block findInst [lindex [instances_of ipp_port] 0]] getBBox]
set partition_middle [expr {([$partition_box xMin] + [$partition_box xMax]) / 2.0 / $unit}]
set m9_offset [phase [expr {$partition_middle - $m9_pitch / 4 - $core_margin}] $m9_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_gap -pitch $m6_pitch -offset $m8_offset
for {set j 0} {$j < $fill_count} {incr j} {
  add_pdn_stripe -grid core -layer M8 -width $fill_width -spacing [expr {$m6_pitch - $fill_width}] -pitch [expr {2 * $m6_pitch}] \
    -offset [format %.3f [expr {$fill_offset + $j * ($fill_width + $fill_space)}]] -starts_with [expr {$j % 2 ? "GROUND" : "POWER"}]
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -ongrid {M7} -min_width_layers {M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: kept clear of the core straps, with their M6 pins on the M8 straps
define_pdn_grid -name partitions -macro -cells {ipp_port} -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M8} -ongrid {M7} -min_width_layers {M7}

# master stores: M4 supply bars to the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M6 to M8: single via stacks in columns on free M7 tracks, each landing of minimum width and just over the least
# M7 area, so that M7 keeps its signal tracks. Over the top's own rows both nets land on every M6 pair, and a
# column every 3.84 um blocks about as much of M7 there as one landing every 1.92 um. Over the partitions, where
# the top routes almost nothing on M7, a column stands on every third track, because the drop analysis draws each
# partition's current at the middle of each of its M6 pins.
set landing_step 3.84
set partition_landing_step 0.192
set landing_phase 0.080
set landing_half_length 0.035
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set enclosure [[$via78 getBBox] yMax]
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
  set lower {}
  foreach box [supply_boxes $net $m6] {
    lappend lower [concat $box $landing_step]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ipp_port"} {
      continue
    }
    foreach pair [[$inst findITerm $net_name] getGeometries] {
      lassign $pair layer rect
      if {$layer eq $m6} {
        lappend lower [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $partition_landing_step]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [supply_boxes $net $m8] {
    lassign $upper ux1 uy1 ux2 uy2
    foreach box $lower {
      lassign $box lx1 ly1 lx2 ly2 step
      set y [expr {($ly1 + $ly2) / 2}]
      if {$y - $enclosure < $uy1 || $y + $enclosure > $uy2} {
        continue
      }
      set from [expr {max($lx1, $ux1) / double($unit) + 0.2}]
      set to [expr {min($lx2, $ux2) / double($unit) - 0.2}]
      set first [expr {int(ceil(($from - $landing_phase) / $step))}]
      set last [expr {int(floor(($to - $landing_phase) / $step))}]
      for {set column $first} {$column <= $last} {incr column} {
        set x [expr {$landing_phase + $column * $step}]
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

# bump sites in columns 36 um apart, three over each partition and one of them through its middle, and 48 um
# apart along a column; the ground sites sit on the next strap east, half a row pitch north of the power sites;
# written as sign-off's feed points
set column_pitch 36.0
set row_pitch 48.0
set m9 [$tech findLayer M9]
set config [open $flow_dir/../../signoff/shiyan_ipp.toml]
regsub -all {\s+} [read $config] {} listed
close $config
set first_column [expr {$partition_middle - $m9_pitch / 4}]

set out [open $layout_dir/bumps.toml w]
foreach net_name {VDD VSS} column_shift [list 0.0 [expr {$m9_pitch / 2}]] first_row {12.0 36.0} {
  set straps {}
  foreach box [supply_boxes [$block findNet $net_name] $m9] {
    lappend straps [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $unit}]
  }
  set points {}
  foreach x [lsort -real -unique $straps] {
    set column [expr {($x - $first_column - $column_shift) / $column_pitch}]
    if {abs($column - round($column)) > 0.001} {
      continue
    }
    for {set y $first_row} {$y < $die_height - $core_margin} {set y [expr {$y + $row_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  set sites "sources.$net_name = \[[join $points {, }]\]"
  puts $out $sites
  puts "pdn: [llength $points] $net_name bump sites"

  # sign-off must feed the grid at these sites, so a stale list in its configuration stops the stage
  if {[string first [string map {" " ""} $sites] $listed] < 0} {
    close $out
    error "pdn: the $net_name sources of signoff/shiyan_ipp.toml differ from the bump sites in $layout_dir/bumps.toml"
  }
}
close $out
save_checkpoint 2_pdn
