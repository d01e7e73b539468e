# Release 1.5 of the top at the standard grade: release 1.3.1's settings and procedures, with the differences
# below (the specification, Release 1.5).
set r15_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $r15_dir .. r13 shiyan_ipp settings.tcl]
source [file join $r15_dir common.tcl]

# With release 1.5's partition the chain left cfg_clk's registers 7.1 ps after core_clk's, and sign-off found
# the crossings' hold at the fast corner 7.3 ps under the flow's after recovery (-1.4 ps, trial r15 v1).
set hold_crossing_extra 8

# the partitions' insertion delay read at the slew with which the top drives each clock pin
set partition_insertion_at_pin_slew 1
