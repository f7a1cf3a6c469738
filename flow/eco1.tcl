# ==============================================================================
# eco1.tcl     Functional ECO 1 on the routed database
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
set base_dir $::env(BASE_DIR)

read_db $base_dir/final.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]
set db    [ord::get_db]
source $build_dir/patch.tcl

# The netlist writes names without the escapes that the database keeps
proc plain {name} {
  string map {\\ ""} $name
}

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

proc inst_of {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "eco: no cell $name in the routed database"
  }
  dict get $::inst_by_name $name
}

proc net_of {name} {
  if {![dict exists $::net_by_name $name]} {
    error "eco: no net $name in the routed database"
  }
  dict get $::net_by_name $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Place of every cell but the fill, for the count of moved cells
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start] cells in the routed database"

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# Every net whose pins change loses its wires further down
set touched [dict create]
set added   {}

foreach name $eco_nets {
  dict set net_by_name $name [odb::dbNet_create $block $name]
}

foreach cell $eco_cells {
  lassign $cell name master_name pins origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [net_of $net_name]
    dict set touched $net_name 1
  }
  lappend added $inst
}

foreach item $eco_reconnect {
  lassign $item inst_name pin new_net old_net
  set iterm [[inst_of $inst_name] findITerm $pin]
  if {[plain [[$iterm getNet] getName]] ne $old_net} {
    error "eco: $inst_name/$pin is not on $old_net"
  }
  $iterm disconnect
  $iterm connect [net_of $new_net]
  dict set touched $old_net 1
  dict set touched $new_net 1
  puts "eco: $inst_name/$pin moved from $old_net to $new_net"
}

set new_flops {}
foreach item $eco_flops {
  lassign $item name master_name d_net qn_net clock leaves
  # A register's name keeps its bit select escaped, as the database has it
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm D]  connect [net_of $d_net]
  [$inst findITerm QN] connect [net_of $qn_net]
  dict set touched $d_net 1
  dict set touched $qn_net 1
  lappend added $inst
  lappend new_flops [list $inst $clock $leaves]
}

# Dead cells go with their nets' wires; nets left with no pin go too
set removed {}
foreach name $eco_dead {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [plain [$net getName]] 1
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset inst_by_name $name
}
set emptied 0
foreach name [dict keys $touched] {
  set net [net_of $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    dict unset net_by_name $name
    incr emptied
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $emptied nets emptied"

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------
# Each new cell starts at the middle of the placed cells on its nets, new
# cells placed before it included; nets of many pins pull too little to count
set placed_new [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed_new [$neighbour getName]]} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $placed_new [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Clock and scan of the new flip-flops
# ------------------------------------------------------------------------------
# The leaf net of the flip-flop's own clock whose nearest sink is nearest
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL" && [lsearch -exact $added $inst] < 0} {
    lappend scan_flops $inst
  }
}

set clock_leaves {}
foreach item $new_flops {
  lassign $item inst clock leaves
  set here [center $inst]
  set best_net  ""
  set best_dist 1e18
  foreach leaf $leaves {
    set net [net_of $leaf]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set reach [distance $here [center [$iterm getInst]]]
      if {$reach < $best_dist} {
        set best_dist $reach
        set best_net  $leaf
      }
    }
  }
  if {$best_net eq ""} {
    error "eco: no leaf clock net of $clock for [$inst getName]"
  }
  [$inst findITerm CLK] connect [net_of $best_net]
  dict set touched $best_net 1
  lappend clock_leaves $best_net
  puts [format "eco: %s on %s, nearest sink %.1f um" [$inst getName] $best_net [expr {$best_dist / 1000.0}]]

  set nearest ""
  set nearest_dist 1e18
  foreach flop $scan_flops {
    set reach [distance $here [center $flop]]
    if {$reach < $nearest_dist} {
      set nearest_dist $reach
      set nearest $flop
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [plain [$enable getName]] 1
}

# Each clock's chains stay within one flip-flop of each other: a new
# flip-flop goes on a shortest chain of its clock that has none yet, at the
# link whose two ends lie nearest
set chain_length [dict create]
foreach chain $eco_chains {
  lassign $chain index clock members
  dict set chain_length $index [llength $members]
}
set used_chains {}
foreach item $new_flops {
  lassign $item inst clock leaves
  set clock_name [lindex [split $clock :] 1]
  set shortest 1e9
  foreach chain $eco_chains {
    lassign $chain index chain_clock members
    if {$chain_clock eq $clock_name && $index ni $used_chains} {
      set shortest [expr {min($shortest, [llength $members])}]
    }
  }
  set here [center $inst]
  set best ""
  set best_cost 1e18
  foreach chain $eco_chains {
    lassign $chain index chain_clock members
    if {$chain_clock ne $clock_name || $index in $used_chains || [llength $members] != $shortest} continue
    for {set position 1} {$position < [llength $members]} {incr position} {
      set before [inst_of [lindex $members [expr {$position - 1}]]]
      set after  [inst_of [lindex $members $position]]
      set cost [expr {[distance $here [center $before]] + [distance $here [center $after]]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $after]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of $clock_name left for [$inst getName]"
  }
  lassign $best index after
  lappend used_chains $index
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set touched [plain [$link getName]] 1
  puts [format "eco: %s on chain %d (%d flip-flops) before %s" [$inst getName] $index \
    [expr {[dict get $chain_length $index] + 1}] [$after getName]]
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
# Only the new cells may move: every other cell is locked around the
# placement, and its status restored after it
proc place_new_cells {} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::added $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
  apply_padding
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  check_placement -verbose

  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $::start $name]} {
      incr moved
      puts "eco: moved $name"
    }
  }
  puts "eco: $moved cells of the routed database moved"
  if {$moved} {
    error "eco: $moved cells moved"
  }
  global_connect
}

# Nets whose pins changed lose their wires; the global router routes them
# again, and the detailed router every net without wires
proc route_changed {round} {
  set destroyed 0
  foreach name [dict keys $::touched] {
    set net [net_of $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: round $round, [dict size $::touched] nets changed, $destroyed wires removed"

  restrict_clock_layers
  global_route -end_incremental -congestion_report_file $::build_dir/eco1_congestion.rpt

  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::build_dir/eco1_drc.rpt -verbose 1
  set violations [router_violations $::build_dir/eco1_drc_check.rpt]
  puts "eco: round $round, router violations $violations"

  extract_parasitics -ext_model_file $::rc_rules -allow_connection_faults
  write_spef $::build_dir/eco1_routed.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/eco1_routed.spef
  }
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $round [worst_slack max] [worst_slack min]]
  return $violations
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
place_new_cells
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Clock and scan-enable nets stay out of any repair
set held_nets [dict create]
foreach name $clock_leaves {
  dict set held_nets $name 1
}
foreach flop $new_flops {
  dict set held_nets [plain [[[[lindex $flop 0] findITerm SE] getNet] getName]] 1
}

# ------------------------------------------------------------------------------
# Routing and hold rounds
# ------------------------------------------------------------------------------
# The flow times with the test controls free, which also shows paths from
# test_mode that the functional mode holds at 0, so setup is judged at
# sign-off. Hold is repaired here: new links and the new write-data input
# have none of the delay that 1.1's repair gave their neighbours. Only the
# ECO's own cells and the nets it changed may take a repair.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [route_changed $round]
  set hold [worst_slack min]
  if {$hold >= 0 || $round == $rounds} break

  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set frozen_cells [list]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen_cells $inst
    }
  }
  set frozen_nets [list]
  foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {(![dict exists $touched $name] || [dict exists $held_nets $name] || [$net getSigType] ne "SIGNAL")
        && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend frozen_nets $net
    }
  }
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $frozen_cells {
    $inst setDoNotTouch 0
  }
  foreach net $frozen_nets {
    $net setDoNotTouch 0
  }

  set buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lappend added $inst
    incr buffers
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [plain [$net getName]] 1
        dict set net_by_name [plain [$net getName]] $net
      }
    }
  }
  puts "eco: round $round, $buffers hold buffers"
  place_new_cells
}
puts [format "eco: after routing, setup %.1f ps, hold %.1f ps, router violations %d" \
  [worst_slack max] [worst_slack min] $violations]

set out [open $build_dir/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out "net $name"
}
foreach name [lsort -unique $clock_leaves] {
  puts $out "clock $name"
}
close $out

foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D SI}} {
      report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay min -format end
    }
  }
}

# ------------------------------------------------------------------------------
# Fill, database, netlist and parasitics
# ------------------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage final
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
foreach corner {ss ff} {
  write_spef $build_dir/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_clock_skew -clock $clock_port
report_corners
report_design_area
