# Fast speed grade of the top: release 1.3.1's settings and procedures, with the differences below (the
# specification, Fast speed grade).
set fast_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $fast_dir .. r13 shiyan_ipp settings.tcl]
source [file join $fast_dir common.tcl]

# the partitions' insertion delay read at the slew with which the top drives each clock pin
set partition_insertion_at_pin_slew 1
