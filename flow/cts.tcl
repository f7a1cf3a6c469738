# ==============================================================================
# cts.tcl     Clock tree, SRAM clocks, two-corner timing repair
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/place.odb
read_corners
read_constraints
apply_padding

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock gates off the tree
# ------------------------------------------------------------------------------
# The tree builder gives a gate's branch no allowance for the gate's delay
# into a macro pin of 25 fF, and puts macros on a tree of their own. Each
# SRAM clock gate leaves the clock while the tree is built and joins it after,
# at the point that puts its macro at the planned offset.
set gate_clock_pins {}
foreach pair [macro_gates] {
  set clock_pin [[lindex $pair 0] findITerm CLK]
  lappend gate_clock_pins $clock_pin
  $clock_pin disconnect
}
puts "cts: [llength $gate_clock_pins] SRAM clock gates taken off $clock_port"
if {![llength $gate_clock_pins]} {
  error "cts: no SRAM clock gate found"
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The platform estimates clock wires at about 51 ohm/um; the trunks run on
# M5, which has 19
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# Root buffers at their clock pins
# ------------------------------------------------------------------------------
# The tree builder puts a root buffer where its sinks lead it; in one layout
# clk_reg's stood 69 um north of its pin. Each root buffer moves beside its
# clock pin, on the core's first row, so that the port net stays short: the
# top's driver then sees the pin's own load, which the timing models give
# as one lumped capacitance. The detailed placement below legalizes it.
set core [$block getCoreArea]
foreach port [list $clock_port clk_reg] {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set root  [$iterm getInst]
    set width [[$root getMaster] getWidth]
    lassign [$root getLocation] old_x old_y
    $root setLocation [expr {max([$core xMin], $pin_x - $width / 2)}] [$core yMin]
    $root setPlacementStatus PLACED
    puts [format "cts: root buffer %s of %s from (%.2f, %.2f) to its pin at (%.2f, %.2f) um" [$root getName] $port \
      [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$pin_x / 1000.0}] [expr {[$core yMin] / 1000.0}]]
  }
}

# ------------------------------------------------------------------------------
# SRAM clock gates on the tree, at the planned offset
# ------------------------------------------------------------------------------
# Each gate joins the ungated clock tree where its macro pin comes nearest the
# registers' mean arrival plus the planned offset: either on a clock net whose
# driver stands within a short reach of the gate, or through a buffer of its
# own placed beside a farther net's driver, which then drives the long branch
# alone. No clock net carries a long branch among its other loads: in release
# 1.2 the SRAMs' leaf buffers hung on the nearest ungated leaf buffer's input
# net, whose driver stood up to 120 um away, and that net's load made its
# registers the latest of the tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc late_arrival {iterm} {
  set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "cts: no arrival at [pin_name $iterm]"
  }
  return $arrival
}
proc distance_um {x y inst} {
  lassign [centre [$inst getBBox]] inst_x inst_y
  expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Registers' mean late arrival
proc register_mean {} {
  set total 0.0
  set count 0
  foreach net [dict get [clock_network $::clock_port] leaf] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        set total [expr {$total + [late_arrival $iterm]}]
        incr count
      }
    }
  }
  expr {$total / $count}
}

# Candidate nets: ungated clock nets driven by a clock buffer, with the
# driver's output pin
set candidates {}
set network [clock_network $clock_port]
foreach net [concat [dict get $network free_trunk] [dict get $network free_leaf]] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} {
      lappend candidates [list $net $iterm]
    }
  }
}
set mean   [register_mean]
set target [expr {$mean + $macro_clock_offset}]
puts [format "cts: registers' mean arrival %.1f ps, SRAM clock pins planned at %.1f ps" $mean $target]

# A join's predicted macro arrival: the driver's arrival, the branch buffer's
# delay and wire where there is one, and the gate's delay for its cell
proc predicted {driver distance buffer cell} {
  set arrival [expr {[late_arrival $driver] + $::macro_gate_delay + [dict get $::macro_gate_cells $cell]}]
  if {$buffer ne ""} {
    lassign [dict get $::macro_branch_delays $buffer] base per_um
    set arrival [expr {$arrival + $base + $per_um * $distance}]
  }
  return $arrival
}

# The gate's join: the net it hangs on, and its own branch buffer if any
proc join_gate {clock_pin net buffer index driver cell} {
  set block [ord::get_db_block]
  [$clock_pin getInst] swapMaster [[ord::get_db] findMaster $cell]
  if {[$clock_pin getNet] ne "NULL"} {
    set old [$clock_pin getNet]
    $clock_pin disconnect
    # A branch buffer of an earlier try goes with its net
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match macro_clock_buffer_* [[$iterm getInst] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
        odb::dbNet_destroy $old
        break
      }
    }
  }
  if {$buffer eq ""} {
    $clock_pin connect $net
    return
  }
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "macro_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "macro_clock_$index"]
  $branch setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $branch
  $clock_pin connect $branch
  $inst setLocation {*}[[$driver getInst] getLocation]
  $inst setPlacementStatus PLACED
}

# For each gate, the joins (net, branch buffer, gate cell) are ranked by
# predicted miss plus 0.1 ps for each um of branch; the best few are tried in turn, each timed with placement
# parasitics, until one puts the macro pin within the window
set joined [dict create]
set index 0
foreach clock_pin $gate_clock_pins {
  incr index
  set gate [$clock_pin getInst]
  set macro_pin [lindex [lsearch -index 0 -inline [macro_gates] $gate] 1]
  lassign [centre [$gate getBBox]] x y
  set options {}
  foreach candidate $candidates {
    lassign $candidate net driver
    set distance [distance_um $x $y [$driver getInst]]
    set buffers {}
    if {$distance <= $macro_gate_near} {
      lappend buffers ""
    }
    if {$distance <= $macro_gate_reach} {
      lappend buffers {*}[dict keys $macro_branch_delays]
    }
    foreach buffer $buffers {
      foreach cell [dict keys $macro_gate_cells] {
        set miss [expr {abs([predicted $driver $distance $buffer $cell] - $target)}]
        lappend options [list [expr {$miss + 0.1 * $distance}] $net $driver $buffer $distance $cell]
      }
    }
  }
  if {![llength $options]} {
    error "cts: no clock net within $macro_gate_reach um of [$gate getName]"
  }
  set best ""
  set best_miss Inf
  foreach option [lrange [lsort -real -index 0 $options] 0 [expr {$macro_gate_tries - 1}]] {
    lassign $option cost net driver buffer distance cell
    join_gate $clock_pin $net $buffer $index $driver $cell
    estimate_parasitics -placement
    set miss [expr {abs([late_arrival $macro_pin] - $target)}]
    puts [format "cts:   try %-26s %-18s %-22s %5.1f um: predicted %6.1f ps, macro %6.1f ps" \
      [[$driver getInst] getName] [expr {$buffer ne "" ? $buffer : "joins"}] $cell $distance \
      [predicted $driver $distance $buffer $cell] [late_arrival $macro_pin]]
    if {$miss < $best_miss} {
      set best $option
      set best_miss $miss
    }
    if {$miss <= $macro_clock_window} break
  }
  if {$option ne $best} {
    lassign $best cost net driver buffer distance cell
    join_gate $clock_pin $net $buffer $index $driver $cell
    estimate_parasitics -placement
  }
  dict set joined $clock_pin $best
}

foreach clock_pin $gate_clock_pins {
  set gate [$clock_pin getInst]
  set macro_pin [lindex [lsearch -index 0 -inline [macro_gates] $gate] 1]
  lassign [dict get $joined $clock_pin] cost net driver buffer distance cell
  puts [format "cts: %-44s %-22s %-18s %-26s %5.1f um, gate %6.1f ps, macro %6.1f ps, offset %+6.1f ps" \
    [$gate getName] $cell [expr {$buffer ne "" ? $buffer : "joins"}] [[$driver getInst] getName] $distance \
    [late_arrival $clock_pin] [late_arrival $macro_pin] [expr {[late_arrival $macro_pin] - $target + $macro_clock_offset}]]
}
detailed_placement

restrict_clock_layers

# ------------------------------------------------------------------------------
# Timing repair at SS and FF
# ------------------------------------------------------------------------------
# Port delays follow the tree once it is built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

report_clock_skew -clock $clock_port
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------
apply_padding
detailed_placement
check_placement -verbose
restrict_clock_layers

estimate_parasitics -placement
report_clock_skew -clock $clock_port
report_corners
report_design_area

check_spares cts
save_stage cts
