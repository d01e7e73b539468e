# Fast speed grade of the top: release 1.3.1's settings and procedures, with the differences below (the
# specification, Fast speed grade).
set fast_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $fast_dir .. r13 shiyan_ipp settings.tcl]
source [file join $fast_dir common.tcl]
