# worst late paths, one line for each register group (the instance path up to its last level)
proc report_register_groups {count} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [expr {[$path_end slack] * 1e12}]
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set group [regsub {/[^/]+$} $end ""]
    set group [regsub {\$.*$} $group ""]
    set group [regsub {(\\?\[[0-9]+\\?\])+$} $group ""]
    set group [regsub {_reg$|_q$} $group ""]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 1 $start $end]
    } else {
      lassign [dict get $groups $group] worst number first last
      dict set groups $group [list $worst [incr number] $first $last]
    }
  }
  set rows {}
  foreach {group entry} $groups {
    lappend rows [concat [list $group] $entry]
  }
  puts [format "%-44s %9s %6s  %s" "endpoint group" "slack_ps" "ends" "worst path"]
  foreach row [lrange [lsort -real -index 1 $rows] 0 39] {
    lassign $row group worst number start end
    puts [format "%-44s %9.1f %6d  %s -> %s" $group $worst $number $start $end]
  }
}

# stage figures: slack at the slow corner, area and cell counts
proc report_stage {stage} {
  global layout_dir
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set box [$block getCoreArea]
  set core [expr {double([$box dx]) * [$box dy] / $unit / $unit}]
  set utilization [expr {100.0 * ($cells + $macros) / $core}]
  set slvt_share [expr {100.0 * $slvt / max($count, 1)}]

  puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps, cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $stage [expr {min($wns, 0.0)}] $tns $hold $count $cells $macros $utilization $slvt_share]
  set out [open $layout_dir/$stage.metrics w]
  puts $out "wns_ps [format %.1f [expr {min($wns, 0.0)}]]"
  puts $out "worst_slack_ps [format %.1f $wns]"
  puts $out "tns_ps [format %.1f $tns]"
  puts $out "hold_ps [format %.1f $hold]"
  puts $out "cells $count"
  puts $out "cell_area_um2 [format %.1f $cells]"
  puts $out "macro_area_um2 [format %.1f $macros]"
  puts $out "core_area_um2 [format %.1f $core]"
  puts $out "utilization_pct [format %.2f $utilization]"
  puts $out "slvt_pct [format %.2f $slvt_share]"
  close $out
}

# every supply pin of every instance on its net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [join [lrange $open 0 9] {, }]"
  }
  puts "supply: every supply pin is connected"
}
