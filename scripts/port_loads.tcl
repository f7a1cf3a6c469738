# ==============================================================================
# port_loads.tcl     What each port meets behind its buffers
# ==============================================================================
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_libraries
read_def $::env(PORT_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc class_of {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate_$pin
  }
  if {[$master isSequential]} {
    return flop_$pin
  }
  return ""
}

# Levels of logic from a gate to the registers, gates and macros it feeds
proc logic_depth {inst} {
  set frontier [list $inst]
  for {set level 1} {$level <= 4} {incr level} {
    set next {}
    set ends {}
    foreach cell $frontier {
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set class [class_of $load]
          if {$class eq ""} {
            lappend next [$load getInst]
          } else {
            lappend ends $class
          }
        }
      }
    }
    if {![llength $next]} {
      return "logic$level\([join [lsort -unique $ends] /])"
    }
    set frontier [lsort -unique $next]
  }
  return "logic>4"
}

# ------------------------------------------------------------------------------
# Loads of an input and driver of an output, through buffers
# ------------------------------------------------------------------------------
proc loads_of {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 8} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend result {*}[loads_of [$out getNet] [expr {$depth + 1}]]
        }
      }
      continue
    }
    set class [class_of $iterm]
    lappend result [expr {$class eq "" ? [logic_depth $inst] : $class}]
  }
  return $result
}

proc driver_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 8} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [driver_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return flop
    }
    if {[$master isBlock]} {
      return macro
    }
    return "logic:[regsub {_ASAP7.*} [$master getName] {}]"
  }
  return none
}

# ------------------------------------------------------------------------------
# Ports grouped by bus and class
# ------------------------------------------------------------------------------
set groups [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set classes [lsort -unique [loads_of $net 0]]
    if {![llength $classes]} {
      set classes none
    }
  } else {
    set classes [driver_of $net 0]
  }
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  dict lappend groups [format "%-6s %-14s %s" [$bterm getIoType] $bus [join $classes " "]] [$bterm getName]
}
dict for {key names} $groups {
  puts [format "ports: %s, %d, first %s" $key [llength $names] [lindex $names 0]]
}
