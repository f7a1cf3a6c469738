# ==============================================================================
# clock_skew.tcl     clk_core skew over every sink at SS
# ==============================================================================

proc fail {message} {
  puts "clock skew: FAIL, $message"
  exit 1
}

# The specification's skew limit over every clk_core sink, in ps. SKEW_LIMIT
# can only lower it, to show that the check fails.
set skew_limit 80
if {[info exists ::env(SKEW_LIMIT)]} {
  if {![string is double -strict $::env(SKEW_LIMIT)] || $::env(SKEW_LIMIT) > $skew_limit} {
    fail "SKEW_LIMIT $::env(SKEW_LIMIT) is not a number of ps at most $skew_limit"
  }
  set skew_limit $::env(SKEW_LIMIT)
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
# Sinks
# ------------------------------------------------------------------------------
# A sink is a register clock pin of the Liberty views, on a flip-flop or an
# SRAM, on any net of the tree, those behind clock gates included. The
# gates themselves are not sinks.
set registers {}
set macros    {}
set network   [clock_network $clock_port]
foreach net [dict get $network leaf] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin  [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no pin $name in the timing graph"
    }
    if {![get_property $pin is_register_clock]} continue
    if {[$master isBlock]} {
      lappend macros $name
    } else {
      lappend registers $name
    }
  }
}
if {![llength $registers]} {
  fail "no register on $clock_port"
}

# Every SRAM clock pin must hang on the tree
foreach iterm [dict get $network macro_pins] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$name ni $macros} {
    fail "the tree reaches $name, which is no SRAM clock pin"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin  [get_pins -quiet $name]
    if {$pin eq "" || ![get_property $pin is_register_clock]} continue
    if {$name ni $macros} {
      fail "SRAM clock pin $name is not on the $clock_port tree"
    }
    incr clock_pins
  }
  if {!$clock_pins} {
    fail "SRAM [$inst getName] has no clock pin"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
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

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Late arrivals of the rising edge, with the constraints' derates
proc arrivals {pins kind} {
  set values {}
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at $name"
    }
    lappend values [list $arrival $name $kind]
  }
  lsort -real -index 0 $values
}

proc mean {values} {
  set total 0.0
  foreach item $values {
    set total [expr {$total + [lindex $item 0]}]
  }
  expr {$total / [llength $values]}
}

set register_arrivals [arrivals $registers register]
set macro_arrivals    [arrivals $macros "SRAM clock pin"]
set sink_arrivals     [lsort -real -index 0 [concat $register_arrivals $macro_arrivals]]

lassign [lindex $sink_arrivals 0]   earliest earliest_pin earliest_kind
lassign [lindex $sink_arrivals end] latest   latest_pin   latest_kind
set skew            [expr {$latest - $earliest}]
set mean            [mean $sink_arrivals]
set register_mean   [mean $register_arrivals]
set register_spread [expr {[lindex $register_arrivals end 0] - [lindex $register_arrivals 0 0]}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
puts [format "clock skew: %s at SS, %d sinks, %d registers and %d SRAM clock pins" \
  $clock_port [llength $sink_arrivals] [llength $registers] [llength $macros]]
puts [format "  skew             %7.1f ps over every sink (limit %s ps)" $skew $skew_limit]
puts [format "  register spread  %7.1f ps" $register_spread]
puts [format "  insertion delay  %7.1f ps earliest, %7.1f ps mean, %7.1f ps latest" $earliest $mean $latest]
puts [format "  register mean    %7.1f ps" $register_mean]
foreach item [lsort -index 1 $macro_arrivals] {
  lassign $item arrival name
  puts [format "  SRAM clock pin   %7.1f ps, %+6.1f ps from the register mean, %s" \
    $arrival [expr {$arrival - $register_mean}] $name]
}
puts [format "  earliest sink    %s" $earliest_pin]
puts [format "  latest sink      %s" $latest_pin]

if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %s ps, from %s %s to %s %s" \
    $skew $skew_limit $earliest_kind $earliest_pin $latest_kind $latest_pin]
}
puts [format "clock skew: PASS, %.1f ps at most %s ps over every sink, insertion delay %.1f ps mean" \
  $skew $skew_limit $mean]
exit 0
