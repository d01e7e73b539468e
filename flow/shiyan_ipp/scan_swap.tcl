set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/settings.tcl
load_checkpoint 2_pdn

swap_scan_flops scan_en $scan_exclude
connect_gate_test_enables scan_en
global_connect

save_checkpoint 3_scan
