# The fast grade's synthesis: the standard grade's script, with the layout estimate that synthesize reads set
# first. The estimate counts the 5% derate of the slow corner and aims at nine tenths of the period, since the
# scan flops, the wires and the clock tree that layout adds took 60 to 90 ps of the period on the standard
# grade's longest paths.
rename synthesize synthesize_standard
proc synthesize {args} {
    set_layout_estimate -figures {derate 0.05 aim 0.9}
    synthesize_standard {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
