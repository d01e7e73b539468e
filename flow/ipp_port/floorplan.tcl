set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/grid.tcl
source $flow_dir/../common/pins.tcl
source $flow_dir/settings.tcl
load_netlist

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro sizes
set regfile_width 8.36
set regfile_height 33.6
set node_width 16.72
set node_height 21.6
set result_width 8.36
set result_height 42.0
set stack_gap 0.864

# columns from west to east: input buffer, side channel, node bank, central channel, node bank, side channel,
# input buffer
set side_channel 10.8
set core_right [expr {$die_width - $core_margin}]
set regfile_west_x $core_margin
set regfile_east_x [expr {$core_right - $regfile_width}]
set node_west_x [expr {$regfile_west_x + $regfile_width + $side_channel}]
set node_east_x [expr {$regfile_east_x - $side_channel - $node_width}]
set node_west_pins [expr {$node_west_x + $node_width}]
set central_channel [expr {$node_east_x - $node_west_pins}]

# rows from south to north: ingress band, macros, egress band
set ingress_band 8.64
set macro_bottom [expr {$core_margin + $ingress_band}]
set regfile_y $macro_bottom
set node_y $macro_bottom
set result_y [expr {$node_y + 4 * ($node_height + $stack_gap)}]
set egress_band [expr {$die_height - $core_margin - $regfile_y - 4 * $regfile_height - 3 * $stack_gap}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.432]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# node bank: key lanes 0 to 3 west and 4 to 6 east with the control lane above them, pins on the central channel
proc node_lane {name} {
  if {[regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
    return $lane
  }
  if {[string match *control* $name]} {
    return 7
  }
  error "no lane in $name"
}
foreach name [instances_of fakeram7_128x64] {
  set lane [node_lane $name]
  set y [expr {$node_y + ($lane % 4) * ($node_height + $stack_gap)}]
  if {$lane < 4} {
    put_macro $name $node_west_x $y MY
  } else {
    put_macro $name $node_east_x $y R0
  }
}

# result table above the bank, pins on the same channel
set results [instances_of fakeram7_256x32]
put_macro [lindex $results 0] [expr {$node_west_pins - $result_width}] $result_y MY
put_macro [lindex $results 1] $node_east_x $result_y R0

# input buffer: lanes 0 and 1 of both banks west, lanes 2 and 3 east, so each beat bit has one column
foreach name [instances_of fakeregfile_128x64] {
  regexp {bank[^0-9]*([0-9]+)} $name -> bank
  regexp {lane[^0-9]*([0-9]+)} $name -> lane
  set y [expr {$regfile_y + (2 * ($lane % 2) + $bank) * ($regfile_height + $stack_gap)}]
  if {$lane < 2} {
    put_macro $name $regfile_west_x $y MY
  } else {
    put_macro $name $regfile_east_x $y R0
  }
}

# link side south: bits 0 to 127 west and 128 to 255 east like the buffer columns, the key bits 0 to 63 next to
# the root compare in the middle
set south_west [lreverse [bits lnk_data 64 127]]
set south_middle [concat [lreverse [bits lnk_data 0 63]] [ports_like lnk_valid] [ports_like lnk_first] [ports_like lnk_last] \
  [ports_like crd_*]]
set south_east [bits lnk_data 128 255]
set middle_from [expr {$node_west_pins}]
set middle_to [expr {$node_east_x}]
set core_left $core_margin
spread_pins $south_west [free_pin_tracks $core_left $middle_from 0.012 0.048 1 $m5_strap $core_margin] M5 south
spread_pins $south_middle [free_pin_tracks $middle_from $middle_to 0.012 0.048 1 $m5_strap $core_margin] M5 south
spread_pins $south_east [free_pin_tracks $middle_to $core_right 0.012 0.048 1 $m5_strap $core_margin] M5 south

# crossbar side north, with clock, reset and scan in the middle where the top's trunk taps them
set north_west [bits xbr_data 0 127]
set north_middle [concat [ports_like xbr_valid] [ports_like xbr_last] [ports_like xbr_abort] [ports_like scan_in*] \
  [ports_like scan_en] [ports_like rst_n] [ports_like core_clk] [ports_like scan_out*] [ports_like xbr_ready]]
set north_east [bits xbr_data 128 255]
spread_pins $north_west [free_pin_tracks $core_left $middle_from 0.012 0.048 1 $m5_strap $core_margin] M5 north
spread_pins $north_middle [free_pin_tracks $middle_from $middle_to 0.012 0.048 1 $m5_strap $core_margin] M5 north
spread_pins $north_east [free_pin_tracks $middle_to $core_right 0.012 0.048 1 $m5_strap $core_margin] M5 north

# update chain east in, west out at equal heights; each lane's word at the height of its node-bank row
proc chain_order {prefix status} {
  set ports {}
  foreach row {0 1 2 3} {
    set ports [concat $ports [bits ${prefix}_data [expr {64 * $row}] [expr {64 * $row + 63}]] \
      [bits ${prefix}_data [expr {64 * ($row + 4)}] [expr {64 * ($row + 4) + 63}]]]
  }
  return [concat $ports [ports_like ${prefix}_valid] [ports_like ${prefix}_op*] [ports_like ${prefix}_addr*] \
    [ports_like ${status}_valid] [ports_like ${status}_data*]]
}
set chain_tracks [free_pin_tracks $node_y [expr {$result_y + $result_height}] 0.016 0.064 1 $m6_strap $core_margin]
spread_pins [chain_order upd_in sts_out] $chain_tracks M6 east
spread_pins [chain_order upd_out sts_in] $chain_tracks M6 west

# keep-outs and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

puts [format "floorplan: central channel %.3f um, side channels %.3f um, ingress band %.3f um, egress band %.3f um" \
  $central_channel $side_channel $ingress_band $egress_band]
save_checkpoint 1_floorplan
