# ==============================================================================
# abstract_route_test.tcl     GPU nets routed across the block's abstract
# ==============================================================================
# A top a little larger than the block holds one instance of the abstract in
# one orientation. GPU nets run from pins on one die edge to pins on the
# opposite edge, each lined up with one reserved M6 or M7 track of the block,
# and further nets join top pins to the block's own signal pins on each
# edge. The router routes them, reading the block as the integration notes
# say: a COVER for global routing and a BLOCK for detailed routing. The
# check passes only with every net routed, no fault in the detailed router's
# report or its design-rule check, every GPU net straight across the block
# on one reserved track, and no GPU shape over the block off a reserved
# track.
#
# Environment: ABSTRACT_LEF, ORIENTATION (R0, MX, MY, R180), ROUTE_DIR;
# optional ROUTE_NETS (GPU nets on each layer, 64), ROUTE_PIN_NETS (nets to
# the block's pins on each edge, 8), ROUTE_GLOBAL_TYPE (class of the block in
# global routing, COVER).
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set abstract_lef   $::env(ABSTRACT_LEF)
set orientation    $::env(ORIENTATION)
set route_dir      $::env(ROUTE_DIR)
set nets_per_layer [expr {[info exists ::env(ROUTE_NETS)] ? $::env(ROUTE_NETS) : 64}]
set pin_nets_edge  [expr {[info exists ::env(ROUTE_PIN_NETS)] ? $::env(ROUTE_PIN_NETS) : 8}]
set global_type    [expr {[info exists ::env(ROUTE_GLOBAL_TYPE)] ? $::env(ROUTE_GLOBAL_TYPE) : "COVER"}]
if {$orientation ni {R0 MX MY R180}} {
  error "abstract route: orientation $orientation is not one of R0, MX, MY, R180"
}
file mkdir $route_dir

set started [clock milliseconds]
set faults  {}

read_lef $tech_lef
read_lef $abstract_lef

set master NULL
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate isBlock] && [$candidate getName] eq $design} {
      set master $candidate
    }
  }
}
if {$master eq "NULL"} {
  error "abstract route: no block $design in $abstract_lef"
}
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top has the kit's track grid from its own origin, as the GPU has. A
# margin of four reserved-track periods on every side holds the top's pins,
# so that the nets enter the block from outside as in the GPU. A mirrored
# axis is shifted further by the origin offset of the integration notes,
# which puts the block's reserved tracks back on the grid.
set margin_periods 4

set skeleton $route_dir/top_skeleton.def
set file [open $skeleton w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN gpu_top ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $width $height ) ;\nEND DESIGN"
close $file
read_def $skeleton
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# Reserved tracks of the block, in its own coordinates: every fourth track of
# the kit's grid from track 0 at its origin
set lanes [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set start  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $start}]
  set period [expr {$reserved_every * $pitch}]
  set span   [expr {$horizontal ? $height : $width}]
  set count  [expr {($span - $start + $period - 1) / $period}]
  dict set lanes $layer_name [list $horizontal $start $pitch $period $count]
}

# Origin of the block on each axis: at least the margin from the die edge,
# with its reserved tracks on the top's grid, and with its signal pins on the
# top's tracks of their layers, since the detailed router reaches a pin only
# from a track. For a mirrored axis, a block coordinate c lands at
# origin + span - c.
set pin_centres [dict create x {} y {}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        dict lappend pin_centres x [list [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      } else {
        dict lappend pin_centres y [list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
  }
}

proc on_grid {layer_name axis coordinate} {
  set grid   [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set start  [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $start}]
  expr {$coordinate == int($coordinate) && (int($coordinate) - $start) % $pitch == 0}
}

proc block_origin {axis mirrored} {
  foreach layer_name $::reserved_layers {
    lassign [dict get $::lanes $layer_name] horizontal start pitch period
    if {$horizontal == ($axis eq "y")} break
  }
  set span   [expr {$axis eq "y" ? $::height : $::width}]
  set offset [expr {$mirrored ? ((2 * $start - $span) % $period + $period) % $period : 0}]
  set base   [expr {$::margin_periods * $period + $offset}]
  for {set step 0} {$step < 64} {incr step} {
    set origin [expr {$base + $step * $period}]
    set fits 1
    foreach pin [dict get $::pin_centres $axis] {
      lassign $pin layer_name centre
      if {![on_grid $layer_name $axis [expr {$mirrored ? $origin + $span - $centre : $origin + $centre}]]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $origin
    }
  }
  return -1
}
set x_origin [block_origin x [expr {$orientation in {MY R180}}]]
set y_origin [block_origin y [expr {$orientation in {MX R180}}]]
foreach axis {x y} {
  if {[set ${axis}_origin] < 0} {
    puts "abstract route: FAIL $orientation, no $axis origin puts both the reserved tracks and the signal pins on the top's grid"
    exit 1
  }
}
set margin [expr {$margin_periods * [lindex [dict get $lanes [lindex $reserved_layers 0]] 3]}]
$block setDieArea [odb::new_Rect 0 0 [expr {$x_origin + $width + $margin}] [expr {$y_origin + $height + $margin}]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl
set die [$block getDieArea]

set inst [odb::dbInst_create $block $master block]
$inst setOrient $orientation
$inst setLocation $x_origin $y_origin
$inst setPlacementStatus FIRM
set outline [$inst getBBox]
lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] block_x1 block_y1 block_x2 block_y2
puts [format "abstract route: %s, block origin (%.3f, %.3f) um, outline at (%.3f, %.3f) um, die %.3f x %.3f um" \
  $orientation [expr {$x_origin / double($dbu)}] [expr {$y_origin / double($dbu)}] \
  [expr {$block_x1 / double($dbu)}] [expr {$block_y1 / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Block coordinate across a layer's tracks, in the top
proc to_top {layer_name local} {
  set horizontal [lindex [dict get $::lanes $layer_name] 0]
  if {$horizontal} {
    set mirrored [expr {$::orientation in {MX R180}}]
    set origin   $::block_y1
    set span     $::height
  } else {
    set mirrored [expr {$::orientation in {MY R180}}]
    set origin   $::block_x1
    set span     $::width
  }
  expr {$mirrored ? $origin + $span - $local : $origin + $local}
}

# ------------------------------------------------------------------------------
# Lanes left open by the abstract
# ------------------------------------------------------------------------------
# A lane is open when a wire of minimum width on the reserved track keeps the
# spacing that each obstruction asks, by its design-rule width where it has
# one, along the block's whole length
set open_lanes [dict create]
foreach layer_name $reserved_layers {
  lassign [dict get $lanes $layer_name] horizontal start pitch period count
  set layer [$tech findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  set closed [dict create]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $layer} continue
    set rule_width [$box getDesignRuleWidth]
    set drawn [expr {min([$box getDX], [$box getDY])}]
    set reach [expr {$half + [$layer getSpacing [expr {$rule_width > 0 ? $rule_width : $drawn}] [expr {max([$box getDX], [$box getDY])}]]}]
    lassign [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}] low high
    set first [expr {max(0, ($low - $reach - $start) / $period)}]
    set last  [expr {min($count - 1, ($high + $reach - $start) / $period + 1)}]
    for {set index $first} {$index <= $last} {incr index} {
      set center [expr {$start + $index * $period}]
      if {$center - $reach < $high && $center + $reach > $low} {
        dict set closed $index 1
      }
    }
  }
  set open {}
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $closed $index]} { lappend open $index }
  }
  dict set open_lanes $layer_name $open
  puts "abstract route: $layer_name [llength $open] of $count reserved tracks open in the abstract"
}

# ------------------------------------------------------------------------------
# GPU nets straight across the block
# ------------------------------------------------------------------------------
# Evenly spread over all reserved tracks, open or not, with a pin on each die
# edge that the track meets
proc make_pin {net name direction layer x1 y1 x2 y2} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

set gpu_nets [dict create]
foreach layer_name $reserved_layers {
  lassign [dict get $lanes $layer_name] horizontal start pitch period count
  set layer [$tech findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  set pin_length [expr {2 * [$layer getPitch]}]
  if {$count < $nets_per_layer} {
    lappend faults "$layer_name has $count reserved tracks for $nets_per_layer nets"
    continue
  }
  for {set number 0} {$number < $nets_per_layer} {incr number} {
    set index  [expr {round($number * ($count - 1) / double($nets_per_layer - 1))}]
    set center [to_top $layer_name [expr {$start + $index * $period}]]
    set net    [odb::dbNet_create $block "gpu_${layer_name}_$index"]
    $net setSigType SIGNAL
    foreach side {low high} {
      set direction [expr {$side eq "low" ? "INPUT" : "OUTPUT"}]
      if {$horizontal} {
        set x1 [expr {$side eq "low" ? [$die xMin] : [$die xMax] - $pin_length}]
        make_pin $net "gpu_${layer_name}_${index}_$side" $direction $layer \
          $x1 [expr {$center - $half}] [expr {$x1 + $pin_length}] [expr {$center + $half}]
      } else {
        set y1 [expr {$side eq "low" ? [$die yMin] : [$die yMax] - $pin_length}]
        make_pin $net "gpu_${layer_name}_${index}_$side" $direction $layer \
          [expr {$center - $half}] $y1 [expr {$center + $half}] [expr {$y1 + $pin_length}]
      }
    }
    dict set gpu_nets [$net getName] [list $layer_name $center]
  }
}

# ------------------------------------------------------------------------------
# Nets to the block's own pins
# ------------------------------------------------------------------------------
# On each edge, pins evenly spread over the block's signal pins there, each
# joined to a top pin on the same layer on the facing die edge, on the top's
# track nearest to it
set pin_nets [dict create]
set edge_pins [dict create]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set box  [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set edge [expr {[$box xMin] <= $block_x1 ? "west" : [$box xMax] >= $block_x2 ? "east" :
                  [$box yMin] <= $block_y1 ? "south" : [$box yMax] >= $block_y2 ? "north" : "inside"}]
  if {$edge eq "inside"} continue
  set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend edge_pins $edge [list $along $iterm $layer]
}
foreach edge {west east south north} {
  if {$pin_nets_edge == 0} break
  if {![dict exists $edge_pins $edge]} {
    lappend faults "no block pin on the $edge edge"
    continue
  }
  set candidates [lsort -integer -index 0 [dict get $edge_pins $edge]]
  set total [llength $candidates]
  set chosen {}
  for {set number 0} {$number < $pin_nets_edge} {incr number} {
    lappend chosen [expr {$pin_nets_edge > 1 ? round($number * ($total - 1) / double($pin_nets_edge - 1)) : 0}]
  }
  set chosen [lsort -unique -integer $chosen]
  foreach index $chosen {
    lassign [lindex $candidates $index] along iterm layer
    set grid   [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $along) < abs($best - $along)} { set best $track }
    }
    set half [expr {[$layer getWidth] / 2}]
    set pin_length [expr {2 * [$layer getPitch]}]
    set name "pin_${edge}_[[$iterm getMTerm] getName]"
    regsub -all {[\[\]]} $name _ name
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    $iterm connect $net
    switch $edge {
      west  { make_pin $net ${name}_top INPUT $layer [$die xMin] [expr {$best - $half}] [expr {[$die xMin] + $pin_length}] [expr {$best + $half}] }
      east  { make_pin $net ${name}_top INPUT $layer [expr {[$die xMax] - $pin_length}] [expr {$best - $half}] [$die xMax] [expr {$best + $half}] }
      south { make_pin $net ${name}_top INPUT $layer [expr {$best - $half}] [$die yMin] [expr {$best + $half}] [expr {[$die yMin] + $pin_length}] }
      north { make_pin $net ${name}_top INPUT $layer [expr {$best - $half}] [expr {[$die yMax] - $pin_length}] [expr {$best + $half}] [$die yMax] }
    }
    dict set pin_nets $name $iterm
  }
}
puts "abstract route: [dict size $gpu_nets] GPU nets across the block, [dict size $pin_nets] nets to the block's pins"
write_def $route_dir/top.def

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The global router bloats each obstruction of a BLOCK by the layer's widest
# spacing and takes capacity off the layer above a blocked layer, which
# leaves no room over the block on M6 and M7. As a COVER its obstructions
# count as drawn. The detailed router reads the block as a BLOCK.
set_routing_layers -signal $signal_layers
$master setType $global_type
set detailed_ok 0
set global_ok [expr {![catch {global_route -guide_file $route_dir/route.guide -verbose} message]}]
$master setType BLOCK
puts "abstract route: global routing with the block as [string toupper $global_type], detailed routing as [$master getType]"
if {!$global_ok} {
  lappend faults "global route failed: $message"
} else {
  set detailed_ok [expr {![catch {detailed_route -output_drc $route_dir/route_drc.rpt} message]}]
  if {!$detailed_ok} {
    lappend faults "detailed route failed: $message"
  }
  write_def $route_dir/routed.def
}

# Markers in a router report; a missing report is a fault
proc count_markers {report} {
  if {![file exists $report]} { return -1 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

set router_faults -1
set check_faults  -1
if {$global_ok && $detailed_ok} {
  set router_faults [count_markers $route_dir/route_drc.rpt]
  drt::check_drc -output_file $route_dir/check_drc.rpt
  set check_faults [count_markers $route_dir/check_drc.rpt]
  if {$router_faults != 0} { lappend faults "router report: $router_faults faults" }
  if {$check_faults != 0}  { lappend faults "design-rule check: $check_faults faults" }
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
# Metal shapes of a net's wire, {layer x1 y1 x2 y2 group}: the metal boxes
# of one via share a group, and its cut is left out
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set vias 0
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set element  [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $element]} {
      set shape [$element cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        incr vias
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via$vias]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

# Whether shapes join all the given terminals {layer x1 y1 x2 y2}: shapes that
# touch on one layer, or the boxes of one via, are joined
proc joined {shapes terminals} {
  foreach terminal $terminals {
    lappend shapes [list {*}$terminal terminal]
  }
  set count [llength $shapes]
  set parent {}
  for {set index 0} {$index < $count} {incr index} { lappend parent $index }
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $shapes $a] layer_a ax1 ay1 ax2 ay2 group_a
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $shapes $b] layer_b bx1 by1 bx2 by2 group_b
      set touch [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
      if {($touch && $layer_a eq $layer_b) || ($group_a eq $group_b && [string match via* $group_a])} {
        set root_a $a
        while {[lindex $parent $root_a] != $root_a} { set root_a [lindex $parent $root_a] }
        set root_b $b
        while {[lindex $parent $root_b] != $root_b} { set root_b [lindex $parent $root_b] }
        lset parent $root_a $root_b
      }
    }
  }
  set roots {}
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $shapes $index 5] eq "terminal"} {
      set root $index
      while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
      lappend roots $root
    }
  }
  expr {[llength $roots] == [llength $terminals] && [llength [lsort -unique $roots]] == 1}
}

proc bterm_boxes {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# GPU nets: joined, straight across the block on one reserved track from one
# edge of the block to the other, and with no shape over the block off a
# reserved track
set reserved_centres [dict create]
foreach layer_name $reserved_layers {
  lassign [dict get $lanes $layer_name] horizontal start pitch period count
  for {set index 0} {$index < $count} {incr index} {
    dict set reserved_centres "$layer_name [to_top $layer_name [expr {$start + $index * $period}]]" 1
  }
}

set routed 0
set straight 0
set moved 0
set off_track 0
set off_track_nets 0
set bent {}
dict for {net_name info} $gpu_nets {
  lassign $info net_layer center
  set net    [$block findNet $net_name]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} continue

  # Over the block: shapes off a reserved track, the tracks used, and a wire
  # from one edge of the block to the other
  set misses 0
  set used {}
  set spans {}
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2 group
    if {$x2 <= $block_x1 || $x1 >= $block_x2 || $y2 <= $block_y1 || $y1 >= $block_y2} continue
    if {![dict exists $lanes $layer_name]} {
      incr misses
      lappend used "$layer_name off"
      continue
    }
    set horizontal [lindex [dict get $lanes $layer_name] 0]
    set doubled [expr {$horizontal ? $y1 + $y2 : $x1 + $x2}]
    if {$doubled % 2 || ![dict exists $reserved_centres "$layer_name [expr {$doubled / 2}]"]} {
      incr misses
    }
    lappend used "$layer_name $doubled"
    if {$layer_name eq $net_layer && $group eq "wire"} {
      lappend spans [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}]
    }
  }

  # The wires along the track, joined end to end, must reach from one edge
  # of the block to the other (the router may leave a straight wire in
  # pieces at global-routing cell edges)
  set horizontal [lindex [dict get $lanes $net_layer] 0]
  set reach [expr {$horizontal ? $block_x1 : $block_y1}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} break
    set reach [expr {max($reach, $high)}]
  }
  set across [expr {$reach >= ($horizontal ? $block_x2 : $block_y2)}]
  incr off_track $misses
  if {$misses} { incr off_track_nets }
  if {[joined $shapes [bterm_boxes $net]]} { incr routed }
  if {$across && !$misses && [llength [lsort -unique $used]] == 1} {
    incr straight
    if {[lindex $used 0 1] != 2 * $center} { incr moved }
  } else {
    lappend bent $net_name
  }
}

# Nets to the block's pins: joined from the top's pin to the block's
set pins_routed 0
dict for {net_name iterm} $pin_nets {
  set net  [$block findNet $net_name]
  set box  [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer_name [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set terminals [concat [bterm_boxes $net] [list [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
  if {[joined [wire_shapes $net] $terminals]} { incr pins_routed }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set total [dict size $gpu_nets]
if {$total < $nets_per_layer * [llength $reserved_layers]} {
  lappend faults "$total GPU nets made for [expr {$nets_per_layer * [llength $reserved_layers]}]"
}
if {$routed < $total} {
  lappend faults "[expr {$total - $routed}] of $total GPU nets not joined"
}
if {$straight < $total} {
  lappend faults "[expr {$total - $straight}] of $total GPU nets not straight across the block on one reserved track: [lrange $bent 0 7][expr {[llength $bent] > 8 ? " and [expr {[llength $bent] - 8}] more" : ""}]"
}
if {$off_track} {
  lappend faults "$off_track shapes of $off_track_nets GPU nets off the reserved tracks over the block"
}
set pin_total [dict size $pin_nets]
if {$pin_total < 4 * $pin_nets_edge} {
  lappend faults "$pin_total nets to the block's pins made for [expr {4 * $pin_nets_edge}]"
}
if {$pins_routed < $pin_total} {
  lappend faults "[expr {$pin_total - $pins_routed}] of $pin_total nets to the block's pins not joined"
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
foreach fault $faults {
  puts "abstract route: $fault"
}
set summary [format "%s, %d of %d GPU nets straight across (%d on another reserved track than their pins'), %d of %d pin nets joined, %d router faults, %d check faults, %d shapes off track, %.0f s" \
  $orientation $straight $total $moved $pins_routed $pin_total $router_faults $check_faults $off_track $seconds]
if {[llength $faults]} {
  puts "abstract route: FAIL $summary"
  exit 1
}
puts "abstract route: PASS $summary"
