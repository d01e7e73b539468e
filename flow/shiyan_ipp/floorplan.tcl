set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/grid.tcl
source $flow_dir/../common/pins.tcl
source $flow_dir/settings.tcl
load_netlist

set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# M7 keeps two tracks in three; the third is the chip's
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks M7 -x_offset 0.016 -x_pitch $m7_reserved_pitch -y_offset 0.016 -y_pitch 0.064
set m7_grid [$block findTrackGrid $m7]
set m7_count [expr {int(($die_width - 0.080) / $m7_reserved_pitch) + 1}]
$m7_grid addGridPatternX [expr {round(0.080 * $unit)}] $m7_count [expr {round($m7_reserved_pitch * $unit)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# partitions in a row from west to east, one orientation, link side south
set partition_width 0.0
set partition_height 0.0
set index 0
foreach name [instances_of ipp_port] {
  set x [expr {$partition_x + $index * $partition_pitch}]
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set partition_width [expr {[[$inst getMaster] getWidth] / double($unit)}]
  set partition_height [expr {[[$inst getMaster] getHeight] / double($unit)}]
  incr index
}
set channel [expr {$partition_pitch - $partition_width}]
set region_x [expr {$partition_x + ($index - 1) * $partition_pitch + $partition_width + $channel}]

# master stores at the east edge, pins west towards the update engine
set node_store [lindex [instances_of fakeram7_256x256] 0]
set result_store [lindex [instances_of fakeram_256x64] 0]
set node_store_x [snap [expr {$core_right - 33.25}] 0.054]
set result_store_x [snap [expr {$core_right - 16.72}] 0.054]
place_macro -macro_name $node_store -location [list $node_store_x $partition_y] -orientation R0
place_macro -macro_name $result_store -location [list $result_store_x [expr {$partition_y + 84.0 + 0.864}]] -orientation R0
foreach name [list $node_store $result_store] {
  [$block findInst $name] setPlacementStatus FIRM
}
set stores_top [expr {$partition_y + 84.0 + 0.864 + 42.0}]

# link and crossbar pins straight below and above the partition pins they feed
set aligned 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(lnk|crd|xbr)[0-9]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "ipp_port"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set layer_name [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[$box yMin] <= round($partition_y * $unit)} {
      place_pin -pin_name [$bterm getName] -layer $layer_name -location [list $x 0] -force_to_die_boundary
    } else {
      place_pin -pin_name [$bterm getName] -layer $layer_name -location [list $x $die_height] -force_to_die_boundary
    }
    incr aligned
    break
  }
}

# the rest on the east edge above the stores: AXI, scan, resets, and the clocks at the north end next to the trunk
set east [concat [ports_like axi_aw*] [ports_like axi_w*] [ports_like axi_b*] [ports_like axi_ar*] [ports_like axi_r*] \
  [ports_like scan_in*] [ports_like scan_out*] [ports_like scan_en] [ports_like test_mode] \
  [ports_like cfg_rst_n] [ports_like core_rst_n] [ports_like cfg_clk] [ports_like core_clk]]
set east_tracks [free_pin_tracks [expr {$stores_top + 2.0}] [expr {$core_top - 1.0}] 0.012 0.048 1 $no_strap 0]
spread_pins $east $east_tracks M4 east
puts "floorplan: $aligned pins aligned with the partitions, [llength $east] on the east edge"

# keep-outs and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

puts [format "floorplan: partitions %.3f x %.3f um, channels %.3f um, top region from x %.3f um" \
  $partition_width $partition_height $channel $region_x]
save_checkpoint 1_floorplan
