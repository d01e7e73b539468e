# hold cells of a layout by the class of path that they delay, read from the netlist's structure
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# first non-repeater source behind a cell
proc source_of {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return none
    }
    lassign [driver_of $net] kind item
    if {$kind ne "pin"} {
      return $kind
    }
    set inst [$item getInst]
    if {![repeater $inst]} {
      return [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
    }
  }
  return none
}

# kinds of load reached from a cell's output through repeaters
proc loads_of {inst} {
  set kinds {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$current getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[llength [$net getBTerms]]} {
      dict set kinds port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[repeater $load]} {
        lappend queue $load
      } elseif {[$master isBlock]} {
        dict set kinds [expr {[$master getName] eq "ipp_port" ? "partition" : "memory"}] 1
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        dict set kinds scan 1
      } else {
        dict set kinds cell 1
      }
    }
  }
  return [dict keys $kinds]
}

# A hold cell is an instance that a hold repair added: named holdN by the router's repair, hold_needN by release
# 1.3's repair by need or eco_holdN by release 1.2's ECO, or any other instance of the kit's delay cells.
proc hold_cell {inst} {
  return [expr {[regexp {^(eco_)?hold(_need)?[0-9]*$} [$inst getName]] ||
    [string match HB* [[$inst getMaster] getName]]}]
}

set classes {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr total
  set source [source_of $inst]
  set loads [loads_of $inst]
  if {$source eq "port"} {
    set class "from a block input"
  } elseif {"port" in $loads} {
    set class "to a block output"
  } elseif {"scan" in $loads} {
    set class "scan hop"
  } elseif {"memory" in $loads} {
    set class "memory input"
  } elseif {"partition" in $loads} {
    set class "into a partition"
  } elseif {$source eq "block"} {
    set class "out of a partition or memory"
  } else {
    set class "register to register"
  }
  dict incr classes $class
}
dict for {class count} $classes {
  puts [format "hold cells: %-30s %5d" $class $count]
}
puts "hold cells: total $total"

# With HOLD_CELLS_MAX set, more hold cells than that is a failure.
if {[info exists ::env(HOLD_CELLS_MAX)] && $::env(HOLD_CELLS_MAX) ne ""} {
  if {$total > $::env(HOLD_CELLS_MAX)} {
    error "hold cells: $total, over the target of $::env(HOLD_CELLS_MAX)"
  }
  puts "hold cells: $total, within the target of $::env(HOLD_CELLS_MAX)"
}
