# outline, in um; widths are multiples of 1.728 and heights of 8.64 so that every copy shares the top's tracks
set die_width 100.224
set die_height 190.08
set core_margin 1.08

# target utilization over the core, macros included
set utilization_target 52.0

# macro keep-out, cut from the rows
set halo_x 1.296
set halo_y 0.54

set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set supply_pin_layer M6

set scan_chains 8
# first stages of reset synchronizers stay off the chains
set scan_exclude {}

# global placement target density over the free rows
set place_density 0.6

# clock tree, repair margins and route stage, the same at both levels
source [file join [file dirname [info script]] .. common settings.tcl]
