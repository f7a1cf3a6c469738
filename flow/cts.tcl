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
# delay and wire where there is one, and the gate's delay; each gate's own
# bias, measured after a round, corrects the next
proc predicted {driver distance own_buffer bias} {
  set arrival [expr {[late_arrival $driver] + $::macro_gate_delay + $bias}]
  if {$own_buffer} {
    set arrival [expr {$arrival + $::macro_branch_delay + $::macro_branch_ps_per_um * $distance}]
  }
  return $arrival
}

# The gate's join: the net it hangs on, and its own branch buffer if any
proc join_gate {clock_pin net own_buffer index driver} {
  set block [ord::get_db_block]
  if {[$clock_pin getNet] ne "NULL"} {
    set old [$clock_pin getNet]
    $clock_pin disconnect
    # A branch buffer of an earlier round goes with its net
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match macro_clock_buffer_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        break
      }
    }
  }
  if {!$own_buffer} {
    $clock_pin connect $net
    return
  }
  set master [[ord::get_db] findMaster $::macro_branch_buffer]
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "macro_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

set bias   [dict create]
set joined [dict create]
foreach clock_pin $gate_clock_pins {
  dict set bias $clock_pin 0.0
}
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set index 0
  foreach clock_pin $gate_clock_pins {
    incr index
    set gate [$clock_pin getInst]
    set macro_pin [lindex [lsearch -index 0 -inline [macro_gates] $gate] 1]
    if {[dict exists $joined $clock_pin]} {
      lassign [dict get $joined $clock_pin] net driver own_buffer distance expected
      set measured [late_arrival $macro_pin]
      if {abs($measured - $target) <= $macro_clock_window} continue
      dict set bias $clock_pin [expr {[dict get $bias $clock_pin] + $measured - $expected}]
    }
    lassign [centre [$gate getBBox]] x y
    # The cost is the predicted miss, plus 0.2 ps for each um of a branch
    set best ""
    set best_cost Inf
    foreach candidate $candidates {
      lassign $candidate net driver
      set distance [distance_um $x $y [$driver getInst]]
      foreach own_buffer {0 1} {
        if {!$own_buffer && $distance > $macro_gate_near} continue
        if {$own_buffer && $distance > $macro_gate_reach} continue
        set arrival [predicted $driver $distance $own_buffer [dict get $bias $clock_pin]]
        set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
          set best [list $net $driver $own_buffer $distance $arrival]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "cts: no clock net within $macro_gate_reach um of [$gate getName]"
    }
    lassign $best net driver own_buffer
    join_gate $clock_pin $net $own_buffer $index $driver
    dict set joined $clock_pin $best
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
  set target [expr {[register_mean] + $macro_clock_offset}]
}

foreach clock_pin $gate_clock_pins {
  set gate [$clock_pin getInst]
  set macro_pin [lindex [lsearch -index 0 -inline [macro_gates] $gate] 1]
  lassign [dict get $joined $clock_pin] net driver own_buffer distance
  puts [format "cts: %-44s %-11s %-26s %5.1f um, gate %6.1f ps, macro %6.1f ps, offset %+6.1f ps" \
    [$gate getName] [expr {$own_buffer ? "own buffer," : "joins"}] [[$driver getInst] getName] $distance \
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

repair_design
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

save_stage cts
