# Release 1.3 of the top: release 1.2's settings, with those of its own stages below
# (the specification, Release 1.3).
source [file join [file dirname [file normalize [info script]]] .. .. shiyan_ipp settings.tcl]

# Setup and hold margins of each repair; an empty hold margin leaves hold alone in that stage. As in the
# partition, hold is repaired once, on the extracted wires of the routed top, with one delay cell an endpoint
# wherever one covers the shortfall.
set cts_setup_margin 10
set cts_hold_margin {}
set groute_setup_margin 5
set groute_hold_margin {}
set route_setup_margin 0
set route_hold_margin 10
# the delay cells of the hold repair by need, with their delay at the fast corner in ps
set hold_need_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_need_delays {14 22 31 40}
# an endpoint whose delay cells would take its setup slack at the slow corner under this floor keeps none
set hold_setup_floor 12

# Leakage recovery on the routed database keeps the slow corner's worst setup slack at or above this floor.
set recovery_setup_floor 25
# and the worst hold slack of both corners and modes at or above this one, or its start if that is lower
set recovery_hold_floor 6

# The delay chain at the root of cfg_clk: with no source latency it holds about 340 ps at the slow corner, and
# of the regular threshold voltage it left cfg_clk's registers 39.5 ps ahead of core_clk's at the fast corner;
# of the tree buffers' low threshold voltage it scales between corners as the tree does.
set cfg_chain_cell BUFx2_ASAP7_75t_L

# In shift mode the scan clock's mean over the whole block lies 16.2 ps before its mean over the top's own
# registers at the slow corner (451.9 against 468.1 ps at the reference register, trial u7), about 9 ps at the
# fast corner in proportion to the tree, and the hold of paths from the top's ports, such as scan_en to the scan
# enables and the links into the partitions, counts from that mean in the flat hierarchy. With the 10 ps
# margin, 8 ps more at SS keeps such a path over zero in the flat hierarchy, and 5 ps more at FF keeps it over
# the 5 ps guard. 18 ps more at both took 1,394 delay cells, 1,180 of them from block inputs (trial u8).
set ::hold_port_extra {shift_slow 8 shift_fast 5}
