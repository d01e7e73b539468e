# Release 1.3 of the top: release 1.2's settings and stage scripts, with the settings and procedures of its own
# below (the specification, Release 1.3 and Release 1.3.1).
set r13_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $r13_dir .. shiyan_ipp settings.tcl]
source [file join $r13_dir common.tcl]

# The builder picks each tree's root from the list by its load, clock gates' subtrees too. It balances each
# partition by the mean insertion delay of its registers, which the clock tree stage reads from a copy of the
# partition's views. With a skew limit of 30 ps it held back 58 ps for routing and padded the top's registers
# against the partitions with fanout-one buffers; at 45 ps the tree of release 1.3.1 came out with registers on
# port paths within 20 ps of the mean and a third less clock power (trial v7).
set clock_root_buffer $clock_buffers
set clock_max_skew 45

# As in the partition, hold is repaired once, on the extracted wires of the routed top, with one delay cell an
# endpoint wherever one covers the shortfall. After routing, setup is repaired to 25 ps, the recovery stage's
# floor, which the buffers on the paths into the partitions' xbr_ready pins reach with a stronger driver.
set cts_setup_margin 10
set cts_hold_margin {}
set groute_setup_margin 5
set groute_hold_margin {}
set route_setup_margin 25
set route_hold_margin 10
# the delay cells of the hold repair by need, with their delay at the fast corner in ps
set hold_need_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_need_delays {14 22 31 40}
# an endpoint whose delay cells would take its setup slack at the slow corner under this floor keeps none
set hold_setup_floor 12

# Cells with setup slack over the margin are made smaller or slower on the global routes, the ports' buffers
# aside. The constraints are read again after each extraction, so that the port delays count from the routed
# tree's mean clock arrival, as sign-off counts them, and the routed database is kept for the recovery stage.
# A partition still early by more than the trim's 5 ps on the extracted wires gains a delay cell at its pin.
set groute_power_recovery 1
set constraints_after_extraction 1
set route_checkpoint 6_2_droute
set route_trim_insert 1
# The trim's cells: with release 1.2's, the wider buffers of low and super-low threshold voltage. A single cell at
# a partition's pin took 20 ps or so, and the routed partitions came out up to 8 ps late with the fastest of
# release 1.2's (trial v12); the faster cells come between none and those.
set partition_delay_cells [concat $partition_delay_cells BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R]
# The nets from the ports' buffers into the partitions' xbr_ready pins stay unbuffered. The partition's budget
# leaves the top 60 ps for the buffer and the wire, and on the global routes the repair put a second buffer of
# 41 ps at the pin for a sharper edge into the partition, which took the top's setup at SS to 12.3 ps (trial
# v8); without it the path had 59.5 ps of setup at SS and 19.5 ps of hold at FF.
set direct_partition_pins {xbr_ready}

# Leakage recovery on the routed database keeps the slow corner's worst setup slack at or above this floor,
set recovery_setup_floor 25
# and the worst hold slack of both corners and modes at or above this one, or its start if that is lower.
set recovery_hold_floor 6
# the partitions' delay chains trimmed by threshold voltage on the routed database
set trim_thresholds 1
set write_insertion 0

# The delay chain at the root of cfg_clk: of the tree buffers' low threshold voltage, it scales between corners
# as the tree does; of the regular threshold voltage it left cfg_clk's registers 39.5 ps ahead of core_clk's at
# the fast corner (release 1.3, trial u4).
set cfg_chain_cell BUFx2_ASAP7_75t_L

# In shift mode the scan clock's mean over the whole block lies 16.2 ps before its mean over the top's own
# registers at the slow corner (451.9 against 468.1 ps at the reference register, trial u7), about 9 ps at the
# fast corner in proportion to the tree, and the hold of paths from the top's ports, such as scan_en to the scan
# enables and the links into the partitions, counts from that mean in the flat hierarchy. With the 10 ps
# margin, 8 ps more at SS keeps such a path over zero in the flat hierarchy, and 5 ps more at FF keeps it over
# the 5 ps guard. 18 ps more at both took 1,394 delay cells, 1,180 of them from block inputs (trial u8).
set ::hold_port_extra {shift_slow 8 shift_fast 5}
