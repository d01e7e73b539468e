set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(SOURCE_DB)
read_corner $kit_corner
read_sdc $::env(SDC_FILE)
set_wire_models

# routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ipp_port_$corner -cell_name ipp_port $layout_dir/ipp_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/ipp_port.lef
}
