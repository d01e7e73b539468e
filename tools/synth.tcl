# command line words key=value
foreach word $argv {
    set arg([lindex [split $word =] 0]) [join [lrange [split $word =] 1 end] =]
}
set top $arg(top)
set out $arg(out)
file mkdir $out
set_thread_count 4

# slow corner, three flavours; the first file sets ps and fF
set lib_dir $arg(platform)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# memories of the release
read_liberty [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]]

read_lef -tech $arg(platform)/lef/asap7_tech_1x_201209.lef
flow_source $arg(platform)/setRC.tcl

# The platform bars the fractional drive strengths. Flip-flops without a rising-edge scan twin and latches
# are barred too, so that the layout can swap every register for a scan cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx*}

# registers stay as written, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design sources, from a file list
set channel [open $arg(files)]
set options {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend options -include $folder
    } elseif {[regexp {^\+define\+(.+)$} $line -> define]} {
        lappend options -define $define
    } elseif {$line ne ""} {
        lappend sources $line
    }
}
close $channel
if {[info exists arg(blackbox)]} {
    lappend options -blackbox $arg(blackbox)
}
read_rtl -top $top {*}$options {*}$sources
set_reset_inputs [split $arg(resets) ,]
read_sdc -read_dir /opt/signoff $arg(sdc)

# an always-enabled clock gate would be swept otherwise
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/setup.txt
report_estimate -path_count 5 > $out/estimate.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
write_netlist $out/$top.v
