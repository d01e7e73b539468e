# clock trees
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
# partition pins whose nets stay unbuffered; a level without partitions has none
set direct_partition_pins {}
