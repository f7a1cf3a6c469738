# ==============================================================================
# eco.tcl     Timing and routing repair on the routed database
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/route.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route_$corner.spef
}

set block [ord::get_db_block]

# Cells and their nets, to find what a repair touches
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# ------------------------------------------------------------------------------
# Rounds of repair
# ------------------------------------------------------------------------------
# Each round times the routed database on its extracted parasitics, repairs
# what fails, reroutes the nets of every new, resized or moved cell and
# extracts again. A repair made on estimated wires can fall a few ps short
# once the wires are drawn (into the SRAM data pins at FF, for instance), so a
# second round takes what the first left.
set rounds 4
set violations [router_violations $build_dir/eco_drc_before.rpt]
for {set round 1} {$round <= $rounds} {incr round} {
  set setup_slack [worst_slack max]
  set hold_slack  [worst_slack min]
  set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set slew_room   [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  puts [format "eco: round %d, before, setup %.1f ps, hold %.1f ps, slew and capacitance violations %d, worst slew %.1f%% under its limit, router violations %d" \
    $round $setup_slack $hold_slack $electrical $slew_room $violations]
  if {$slew_room < $slew_margin} {
    incr electrical
  }
  if {$setup_slack >= 0 && $hold_slack >= $eco_hold_floor && $electrical == 0 && $violations == 0} {
    puts "eco: nothing to repair"
    break
  }
  if {$round == $rounds} {
    puts "eco: $rounds rounds run, timing, electrical rules or routing still fail"
    break
  }

  set before [cell_state]
  global_route -start_incremental
  if {$setup_slack < 0 || $hold_slack < 0} {
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold  -hold_margin  $hold_margin
    apply_padding
    detailed_placement
  } elseif {$hold_slack < $eco_hold_floor || $electrical} {
    # Met, but with less hold than the floor: hold repair on the routed
    # parasitics, which the route stage's repair did not have. Hold repair
    # may downsize a driver for delay, and the rerouted net may then break
    # the slew limit (in one layout a BUFx5 on a 175 um net to a
    # block-buffer macro became a BUFx2, 327 ps against 320 after
    # extraction), so slew and capacitance are counted on the extracted
    # layout each round and repaired in the next, slew with the margin.
    if {$hold_slack < $eco_hold_floor} {
      repair_timing -hold -hold_margin $hold_margin
    }
    repair_design -slew_margin $slew_margin
    apply_padding
    detailed_placement
  }

  set after [cell_state]

  # Every net of a new, resized, moved or removed cell loses its wires
  set touched [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
      foreach net [lindex $state 3] { dict set touched $net 1 }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 3] { dict set touched $net 1 }
    }
  }
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: round $round, [dict size $touched] nets touched, $destroyed wires removed"

  restrict_clock_layers
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/eco_drc.rpt -verbose 1
  set violations [router_violations $build_dir/eco_drc_after.rpt]
  puts "eco: round $round, after, router violations $violations"

  extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
  write_spef $build_dir/eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
  }
}

check_spares eco
save_stage eco
puts [format "eco: after, setup %.1f ps, hold %.1f ps, slew and capacitance violations %d, router violations %d" \
  [worst_slack max] [worst_slack min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $violations]
report_corners
