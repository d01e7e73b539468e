# outline, in um; widths are multiples of 1.728 and heights of 8.64 so that every copy shares the top's tracks
set die_width 100.224
set die_height 190.08
set core_margin 1.08

# target utilization over the core, macros included
set utilization_target 52.0

# macro keep-out, cut from the rows
set halo_x 1.296
set halo_y 0.54

set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set supply_pin_layer M6

set scan_chains 8
# first stages of reset synchronizers stay off the chains
set scan_exclude {}

# global placement target density over the free rows
set place_density 0.6

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30

# setup and hold margins of each stage's repairs; an empty hold margin leaves hold alone in that stage
set cts_setup_margin 10
set cts_hold_margin 10
set groute_setup_margin 5
set groute_hold_margin 10
set route_setup_margin 0
set route_hold_margin 5

# route stage
set groute_power_recovery 0
set constraints_after_extraction 0
set route_checkpoint 6_2_route
