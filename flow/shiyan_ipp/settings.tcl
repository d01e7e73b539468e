# outline in um, about 2.4:1; the partitions repeat every 108 um, a multiple of the strap pitches and of the
# M5 track pitch, so that every copy meets the top's straps and tracks alike
set die_width 497.664
set die_height 207.36
set core_margin 1.08
set partition_x 1.728
set partition_y 8.64
set partition_pitch 108.0

# keep-out cut from the rows; half a channel, so that channels between partitions keep no rows
set halo_x 3.888
set halo_y 0.54

set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set supply_pin_layer M9

# one M7 track in three stays free for the chip's crossbar: tracks at 0.144 + 0.192 k um
set m7_reserved_offset 0.144
set m7_reserved_pitch 0.192

set scan_chains 4
set scan_first_chain 32
# first stages of the reset synchronizers stay off the chains
set scan_exclude {*reset_sync.stage_n*}

# global placement target density over the free rows
set place_density 0.55

# cells that trim the delay at each partition's clock pin
set partition_delay_cells {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
}

# clock trees, repair margins and route stage, the same at both levels
source [file join [file dirname [info script]] .. common settings.tcl]
# the delay chain at the root of cfg_clk
set cfg_chain_cell BUFx2_ASAP7_75t_R

# with the trim's insertion set, a partition still early on the extracted wires gains a delay cell
set route_trim_insert 0
