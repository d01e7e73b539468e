# Fast speed grade of the partition: release 1.3.1's settings and procedures, with the differences below (the
# specification, Fast speed grade).
set fast_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $fast_dir .. r13 ipp_port settings.tcl]
source [file join $fast_dir common.tcl]


# The first levels of the partition's tree, which every register and memory reaches through one cell each, are
# of regular threshold voltage. Such a buffer slows at the slow corner by a larger share than the tree's low
# threshold voltage ones, so the partition's registers come out earlier against its clock pin at the fast
# corner than at the slow one, which offsets the top's trunk to the partitions, a fifth to a quarter wire delay
# that does not speed up at the fast corner (the specification, Fast speed grade).
set clock_root_levels 3

# The flow times the port paths against one register for both corners, which lies 23 ps after the mean clock
# arrival at the slow corner and 12 ps before it at the fast corner, where sign-off takes the mean at each. A
# hold cell on a short path from xbr_ready thus looks 23 ps dearer in setup than it is, and the floor is lowered
# to let the hold repair place it.
set hold_setup_floor 8
