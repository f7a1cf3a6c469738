# ==============================================================================
# clock_skew.tcl     clk_core skew and insertion delay at SS
# ==============================================================================

# The specification's skew limit at the registers, in ps; SKEW_LIMIT can
# lower it to show that the check fails
set skew_limit 80
if {[info exists ::env(SKEW_LIMIT)]} {
  set skew_limit $::env(SKEW_LIMIT)
}

proc fail {message} {
  puts "clock skew: FAIL, $message"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_def $::env(SKEW_DEF)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $::env(SKEW_SPEF)
} message]} {
  fail "cannot read the design: $message"
}

# ------------------------------------------------------------------------------
# Clock pins of the registers
# ------------------------------------------------------------------------------
# Registers are the flip-flops on the clock's leaf nets; clock gates and
# SRAMs are reported apart
set registers {}
set macros    {}
set network   [clock_network $clock_port]
foreach net [dict get $network leaf] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    set pin    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      lappend macros $pin
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      lappend registers $pin
    }
  }
}
if {![llength $registers]} {
  fail "no register on $clock_port"
}

# Every clock net must take its parasitics from the SPEF
set clock_drivers {}
foreach net [concat [dict get $network trunk] [dict get $network leaf]] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend clock_drivers [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
  if {[string trim $line] in $clock_drivers} {
    fail "the SPEF lacks the clock net driven by [string trim $line]"
  }
}

# Late arrivals of the rising edge, with the constraints' derates
proc arrivals {pins} {
  set values {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no pin $name in the timing graph"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at $name"
    }
    lappend values [list $arrival $name]
  }
  lsort -real -index 0 $values
}

set register_arrivals [arrivals $registers]
lassign [lindex $register_arrivals 0]   earliest earliest_pin
lassign [lindex $register_arrivals end] latest   latest_pin
set total 0.0
foreach item $register_arrivals {
  set total [expr {$total + [lindex $item 0]}]
}
set mean [expr {$total / [llength $register_arrivals]}]
set skew [expr {$latest - $earliest}]

puts [format "clock skew: %s at SS, %d registers" $clock_port [llength $registers]]
puts [format "  insertion delay  %7.1f ps earliest, %7.1f ps mean, %7.1f ps latest" $earliest $mean $latest]
puts [format "  earliest         %s" $earliest_pin]
puts [format "  latest           %s" $latest_pin]
puts [format "  skew             %7.1f ps (limit %s ps)" $skew $skew_limit]
if {[llength $macros]} {
  set macro_arrivals [arrivals $macros]
  puts [format "  SRAM clock pins  %7.1f to %7.1f ps, %d pins" \
    [lindex $macro_arrivals 0 0] [lindex $macro_arrivals end 0] [llength $macros]]
}

if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
puts [format "clock skew: PASS, %.1f ps at most %s ps, insertion delay %.1f ps mean" $skew $skew_limit $mean]
exit 0
