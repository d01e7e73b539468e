# Procedures of release 1.5's standard grade, read after release 1.3.1's (the specification, Release 1.5).

# The paths between core_clk and cfg_clk get a hold margin of their own over the level's. The chain at the root
# of cfg_clk leaves the two trees' means up to 10 ps apart, and such a path has no common clock path whose
# derate the timer gives back, so sign-off found it several picoseconds under the flow.
if {[info commands hold_shortfalls_within_clocks] eq ""} {
  rename hold_shortfalls hold_shortfalls_within_clocks
}
proc hold_shortfalls {margin} {
  set short [hold_shortfalls_within_clocks $margin]
  set crossing_margin [expr {$margin + $::hold_crossing_extra}]
  foreach scene $::scenes {
    set_scene $scene
    set speed [expr {[string match *slow $scene] ? "slow" : "fast"}]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$crossing_margin - 0.01}]] {
      set launch [get_property $path_end startpoint_clock]
      set capture [get_property $path_end endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] eq [get_name $capture]} {
        continue
      }
      set pin [get_full_name [$path_end pin]]
      # path slacks come in seconds
      set need [expr {$crossing_margin - 1e12 * [$path_end slack]}]
      if {![dict exists $short $pin]} {
        dict set short $pin {fast 0.0 slow 0.0}
      }
      if {$need > [dict get $short $pin $speed]} {
        dict set short $pin $speed $need
      }
    }
  }
  set_scene slow
  return $short
}
