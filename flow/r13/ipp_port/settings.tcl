# Release 1.3 of the partition: release 1.2's settings and stage scripts, with the settings and procedures of
# its own below (the specification, Release 1.3 and Release 1.3.1).
set r13_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $r13_dir .. ipp_port settings.tcl]
source [file join $r13_dir common.tcl]

# The tree buffers stop at BUFx12f below the root: the widest leaves of release 1.2 drove their registers at
# 20 ps of slew, far under the 60 ps that the tree aims at. The tree builder roots every clock gate's subtree
# too, and picks each root from its list by the load; given BUFx16f alone, each of the 87 gates' subtrees began
# with one.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer [concat $clock_buffers BUFx16f_ASAP7_75t_L]

# Memories are clocked up to this far ahead of the registers' mean at the slow corner, and at least this far
# ahead at the fast corner, with every clock slew that a memory's tap touches under this figure, 15 ps under
# the constraints' limit, against which the routed partition is held again. One tap serves two memories whose
# clock pins lie within the reach, in um.
set memory_clock_advance 60
set memory_clock_fast_advance 5
set memory_clock_slew 60
set memory_clock_taps {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set memory_clock_reach 25

# Hold is repaired once, on the extracted wires of the routed partition, where the delays are those that
# sign-off reads: each earlier repair, on wires that were estimated, left delay that the routed wires then did
# not need. Setup keeps the 10 ps guard through every stage.
set cts_setup_margin 15
set cts_hold_margin {}
set groute_setup_margin 12
set groute_hold_margin {}
set route_setup_margin 10
set route_hold_margin 8
# the delay cells of the hold repair by need, with their delay at the fast corner in ps
set hold_need_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_need_delays {14 22 31 40}
# An endpoint whose delay cells would take its setup slack at the slow corner under this floor keeps none: the
# recovery stage's floor, so that no delay cell makes the path that limits recovery. The top reads xbr_ready's
# setup through the partition's arc, and a delay cell on it cost the top 6 ps (trial t11).
set hold_setup_floor 20

# Cells with setup slack over the margin are made smaller or slower on the global routes. The constraints are
# read again after each extraction, so that the port delays count from the routed tree's mean clock arrival, as
# sign-off counts them, and the routed database is kept for the recovery stage.
set groute_power_recovery 1
set constraints_after_extraction 1
set route_checkpoint 6_2_droute

# Leakage recovery on the routed database keeps the slow corner's worst setup slack at or above this floor,
set recovery_setup_floor 20
# and the worst hold slack of both corners and modes at or above this one, or its start if that is lower.
set recovery_hold_floor 6
# the registers' mean insertion delay, which the top balances against, is written by the recovery stage
# the partitions' delay chains trimmed by threshold voltage on the routed database
set trim_thresholds 0
set write_insertion 1
