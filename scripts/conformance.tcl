# ==============================================================================
# conformance.tcl     Clock layer, padding and reserved-track counts
# ==============================================================================

proc fail {message} {
  puts "conformance: FAIL, $message"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_def $::env(CONFORMANCE_DEF)
} message]} {
  fail "cannot read the design: $message"
}

# The specification's rules, typed in here so that a wrong flow
# setting shows as a failure
set rule_clocks      {clk_core clk_reg}
set rule_trunk       {M5 M6}
set rule_leaf        {M2 M3 M4}
set rule_reserved    {M6 M7}
set rule_every       4
set rule_sites       1
set rule_pins        5

# Wire within this reach of a cell or port of the net is pin access. The via
# stacks and jogs from the trunks down to M1 pins reached 0.2 um past the
# cell outlines in the first routed layouts (1.6 um in all, none beyond).
set pin_access_um   0.5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Wire shapes of a net
# ------------------------------------------------------------------------------
# Each shape as {layer xMin yMin xMax yMax via}; via boxes carry their metal
# layers, cuts are left out
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set element  [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $element]} {
      set shape [$element cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                 [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
      }
    }
  }
  return $shapes
}

# ------------------------------------------------------------------------------
# 1. Clock trunk wire off M5 and M6, leaf wire off M2 to M4
# ------------------------------------------------------------------------------
proc zones_of {net} {
  set reach [expr {round($::pin_access_um * $::dbu)}]
  set zones {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  return $zones
}

# Length of a segment outside the zones, along its long side
proc outside_length {shape zones} {
  lassign $shape layer x1 y1 x2 y2
  set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
  if {$horizontal} {
    set low $x1; set high $x2
  } else {
    set low $y1; set high $y2
  }
  set covered 0
  foreach zone $zones {
    lassign $zone zx1 zy1 zx2 zy2
    if {$x2 < $zx1 || $x1 > $zx2 || $y2 < $zy1 || $y1 > $zy2} continue
    if {$horizontal} {
      set overlap [expr {min($high, $zx2) - max($low, $zx1)}]
    } else {
      set overlap [expr {min($high, $zy2) - max($low, $zy1)}]
    }
    set covered [expr {max($covered, $overlap)}]
  }
  expr {max(0, ($high - $low) - $covered)}
}

proc off_layers {nets allowed} {
  set length 0
  set worst  {}
  foreach net $nets {
    set zones [zones_of $net]
    set net_length 0
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 5] || [lindex $shape 0] in $allowed} continue
      set net_length [expr {$net_length + [outside_length $shape $zones]}]
    }
    if {$net_length > 0} {
      lappend worst [list [$net getName] $net_length]
    }
    set length [expr {$length + $net_length}]
  }
  list [expr {$length / double($::dbu)}] [lsort -real -decreasing -index 1 $worst]
}

proc report_off {kind clock nets off worst allowed} {
  puts [format "conformance: %s, %s, %d nets, %.3f um off %s beyond pin access" \
    $kind $clock [llength $nets] $off [join $allowed /]]
  foreach item [lrange $worst 0 4] {
    puts [format "  %-40s %.3f um" [lindex $item 0] [expr {[lindex $item 1] / double($::dbu)}]]
  }
}

# Each clock's tree from its own port
set trunk_off [dict create]
set leaf_off  [dict create]
foreach clock $rule_clocks {
  if {[$block findBTerm $clock] eq "NULL"} {
    fail "no clock port $clock"
  }
  set network    [clock_network $clock]
  set trunk_nets [dict get $network trunk]
  set leaf_nets  [dict get $network leaf]
  if {![llength $trunk_nets] || ![llength $leaf_nets]} {
    fail "no clock tree on $clock ([llength $trunk_nets] trunk, [llength $leaf_nets] leaf nets)"
  }
  set routed 0
  foreach net [concat $trunk_nets $leaf_nets] {
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  if {$routed != [llength $trunk_nets] + [llength $leaf_nets]} {
    fail "only $routed of [expr {[llength $trunk_nets] + [llength $leaf_nets]}] $clock nets are routed"
  }

  lassign [off_layers $trunk_nets $rule_trunk] off worst
  dict set trunk_off $clock $off
  report_off "clock trunk" $clock $trunk_nets $off $worst $rule_trunk
  lassign [off_layers $leaf_nets $rule_leaf] off worst
  dict set leaf_off $clock $off
  report_off "clock leaves" $clock $leaf_nets $off $worst $rule_leaf
}

# ------------------------------------------------------------------------------
# 2. Listed cells without a free site each side
# ------------------------------------------------------------------------------
proc listed {master} {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
  }
  set scan_flop  [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
  set clock_gate [expr {[$master findMTerm GCLK] ne "NULL"}]
  expr {[$master getType] eq "CORE" && ($scan_flop || $clock_gate || $signal_pins >= $::rule_pins)}
}

set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
if {!$site_width} {
  fail "no rows in the design"
}
set gap [expr {$rule_sites * $site_width}]

# Occupants of each row by its y; fillers are empty space
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] {}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row  [tcl::mathfunc::min {*}[dict keys $rows]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set low [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
  for {set y $low} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}

set listed_count 0
set unpadded     {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] left right inst
    if {![listed [$inst getMaster]]} continue
    incr listed_count
    set before [expr {$index == 0 || [lindex $cells [expr {$index - 1}] 1] <= $left - $gap}]
    set after  [expr {$index == [llength $cells] - 1 || [lindex $cells [expr {$index + 1}] 0] >= $right + $gap}]
    if {!($before && $after)} {
      lappend unpadded [$inst getName]
    }
  }
}
if {!$listed_count} {
  fail "no scan flip-flop, clock gate or cell of $rule_pins signal pins found"
}
puts [format "conformance: padding, %d of %d listed cells without %d free site each side" \
  [llength $unpadded] $listed_count $rule_sites]
foreach name [lrange $unpadded 0 4] {
  puts "  $name"
}

# ------------------------------------------------------------------------------
# 3. Reserved M6 and M7 tracks closed by block shapes
# ------------------------------------------------------------------------------
# Track k is reserved when k is a multiple of four, counting from the first
# track at the die origin. The GPU's wire on it has the layer's minimum width
# and runs the whole track. A block shape closes the track where it lies on
# that wire, or nearer to it than the technology's spacing table asks for the
# wider of the two, or nearer than an end-of-line rule asks of a line end.
set reserved [dict create]
foreach layer_name $rule_reserved {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer_name"
  }
  if {![$layer hasV55SpacingRules]} {
    fail "no spacing table on $layer_name in the technology LEF"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set start  [lindex $tracks 0]
  set period [expr {[lindex $tracks $rule_every] - $start}]
  set count  [expr {([llength $tracks] - 1) / $rule_every + 1}]
  set line_ends {}
  foreach rule [$layer getTechLayerSpacingEolRules] {
    lappend line_ends [list [$rule getEolSpace] [$rule getEolWidth] [$rule getEolWithin]]
  }
  dict set reserved $layer_name [list $layer $horizontal $start $period $count [$layer getWidth] $line_ends]
}

# Spacing that the wire on a reserved track needs from a shape, by the shape's
# extents across and along the track, and the rule that sets it
proc needed_spacing {layer wire across along line_ends} {
  set need [$layer findV55Spacing [expr {max(min($across, $along), $wire)}] $along]
  set rule "spacing table"
  foreach line_end $line_ends {
    lassign $line_end space width within
    # A line end facing the wire, or a line end beside it and within reach
    if {$along < $width && $space > $need} {
      set need $space
      set rule "end of line"
    }
    set beside [expr {min($space, $within)}]
    if {$across < $width && $beside > $need} {
      set need $beside
      set rule "end of line"
    }
  }
  list $need $rule
}

# Record each reserved track that a shape closes, with the stretch it closes
set closed [dict create]
set examined 0
proc close_tracks {layer_name x1 y1 x2 y2 kind owner} {
  incr ::examined
  lassign [dict get $::reserved $layer_name] layer horizontal start period count wire line_ends
  if {$horizontal} {
    lassign [list $y1 $y2 $x1 $x2] low high begin end
  } else {
    lassign [list $x1 $x2 $y1 $y2] low high begin end
  }
  set across [expr {$high - $low}]
  set along  [expr {$end - $begin}]
  lassign [needed_spacing $layer $wire $across $along $line_ends] need rule
  set half [expr {$wire / 2}]

  # Track centres strictly within need of the shape; Tcl's integer division floors
  set first [expr {max(0, ($low - $half - $need - $start) / $period + 1)}]
  set last  [expr {min($count - 1, -(($start - $high - $half - $need) / $period) - 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    set centre [expr {$start + $index * $period}]
    set gap    [expr {max($low - $centre - $half, $centre - $half - $high)}]
    dict lappend ::closed [list $layer_name $index] \
      [list $begin $end $gap $need $rule $kind $owner [expr {min($across, $along)}]]
  }
}

# Metal shapes of a box, or of a via's metal layers, as {layer xMin yMin xMax yMax}
proc metal_shapes {box} {
  if {![$box isVia]} {
    return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach part [$via getBoxes] {
    set layer [$part getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend shapes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                           [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
  }
  return $shapes
}

# Signal wires and vias, straps and their vias
foreach net [$block getNets] {
  set net_name [$net getName]
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 via
    if {$layer in $rule_reserved} {
      close_tracks $layer $x1 $y1 $x2 $y2 [expr {$via ? "via" : "wire"}] $net_name
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set kind [expr {[$box isVia] ? "strap via" : "strap"}]
      foreach shape [metal_shapes $box] {
        if {[lindex $shape 0] in $rule_reserved} {
          close_tracks {*}$shape $kind $net_name
        }
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      foreach shape [metal_shapes $box] {
        if {[lindex $shape 0] in $rule_reserved} {
          close_tracks {*}$shape pin [$bterm getName]
        }
      }
    }
  }
}

# Metal fill
foreach fill [$block getFills] {
  set layer_name [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  if {$layer_name in $rule_reserved} {
    close_tracks $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill ""
  }
}

# Pins and obstructions of the masters on the reserved layers, in each
# master's own frame, then placed with each instance
set master_shapes [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          foreach shape [metal_shapes $box] {
            lappend shapes [concat $shape [list "macro pin" [$mterm getName]]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      foreach shape [metal_shapes $box] {
        lappend shapes [concat $shape [list "macro obstruction" ""]]
      }
    }
    set shapes [lsearch -all -inline -regexp $shapes "^([join $rule_reserved |]) "]
    if {[llength $shapes]} {
      dict set master_shapes [$master getName] $shapes
    }
  }
}

proc place_point {orient x y} {
  switch $orient {
    R0    { list $x $y }
    R90   { list [expr {-$y}] $x }
    R180  { list [expr {-$x}] [expr {-$y}] }
    R270  { list $y [expr {-$x}] }
    MY    { list [expr {-$x}] $y }
    MYR90 { list [expr {-$y}] [expr {-$x}] }
    MX    { list $x [expr {-$y}] }
    MXR90 { list $y $x }
  }
}

if {[dict size $master_shapes]} {
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $master_shapes $master_name] || ![$inst isPlaced]} continue
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    set orient [$transform getOrient]
    foreach shape [dict get $master_shapes $master_name] {
      lassign $shape layer_name x1 y1 x2 y2 kind pin
      lassign [place_point $orient $x1 $y1] ax ay
      lassign [place_point $orient $x2 $y2] bx by
      close_tracks $layer_name [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
        [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}] $kind [string trimright "[$inst getName]/$pin" /]
    }
  }
}
if {!$examined} {
  fail "no shapes found on [join $rule_reserved /]"
}

# Closed stretch of each track: the union of its closing shapes along it,
# within the die
set die [$block getDieArea]
set summary [dict create]
set closed_tracks {}
dict for {key items} $closed {
  lassign $key layer_name index
  lassign [dict get $reserved $layer_name] layer horizontal start period
  if {$horizontal} {
    lassign [list [$die xMin] [$die xMax]] low high
  } else {
    lassign [list [$die yMin] [$die yMax]] low high
  }
  set reach  $low
  set length 0
  set on     0
  set worst  {}
  set kinds  {}
  foreach item [lsort -integer -index 0 $items] {
    lassign $item begin end gap need rule kind
    set begin [expr {max($begin, $reach)}]
    set end   [expr {min($end, $high)}]
    if {$end > $begin} {
      incr length [expr {$end - $begin}]
      set reach $end
    }
    if {$gap < 0} { incr on }
    if {$kind ni $kinds} { lappend kinds $kind }
    # Worst shape: the nearest, then the longest
    if {![llength $worst] || $gap < [lindex $worst 2] ||
        ($gap == [lindex $worst 2] && [lindex $item 1] - [lindex $item 0] > [lindex $worst 1] - [lindex $worst 0])} {
      set worst $item
    }
  }
  dict incr summary "$layer_name tracks"
  dict incr summary "$layer_name length" $length
  dict incr summary "$layer_name on" $on
  foreach kind $kinds {
    dict incr summary "$layer_name kind $kind"
  }
  lappend closed_tracks [list $layer_name $index $length $on $worst [expr {$start + $index * $period}]]
}

set closed_total 0
set on_total     0
set reserved_total 0
set layer_counts {}
foreach layer_name $rule_reserved {
  set count [lindex [dict get $reserved $layer_name] 4]
  set layer_closed [expr {[dict exists $summary "$layer_name tracks"] ? [dict get $summary "$layer_name tracks"] : 0}]
  incr closed_total $layer_closed
  incr reserved_total $count
  if {[dict exists $summary "$layer_name on"]} {
    incr on_total [dict get $summary "$layer_name on"]
  }
  lappend layer_counts "$layer_name $layer_closed of $count"
}
puts [format "conformance: reserved tracks, %d of %d every fourth %s track closed (%s), %d on-track shapes" \
  $closed_total $reserved_total [join $rule_reserved /] [join $layer_counts ", "] $on_total]

foreach layer_name $rule_reserved {
  lassign [dict get $reserved $layer_name] layer horizontal start period count wire line_ends
  set by {}
  foreach kind {wire via strap "strap via" pin "macro pin" "macro obstruction" fill} {
    if {[dict exists $summary "$layer_name kind $kind"]} {
      lappend by "$kind [dict get $summary "$layer_name kind $kind"]"
    }
  }
  if {[dict exists $summary "$layer_name tracks"]} {
    puts [format "  %s %d of %d closed over %.3f um, %d on-track shapes, closed by %s" $layer_name \
      [dict get $summary "$layer_name tracks"] $count [expr {[dict get $summary "$layer_name length"] / double($dbu)}] \
      [dict get $summary "$layer_name on"] [join $by ", "]]
  } else {
    puts [format "  %s 0 of %d closed" $layer_name $count]
  }

  # Worst tracks: shapes on them first, then the longest closed
  set layer_tracks [lsearch -all -inline -index 0 $closed_tracks $layer_name]
  set layer_tracks [lsort -integer -decreasing -index 2 $layer_tracks]
  set layer_tracks [lsort -integer -decreasing -index 3 $layer_tracks]
  foreach track [lrange $layer_tracks 0 2] {
    lassign $track layer_name index length on worst centre
    lassign $worst begin end gap need rule kind owner width
    if {$gap < 0} {
      set distance "on the track"
    } else {
      set distance [format "%.3f um away where %.3f um is needed (%s)" \
        [expr {$gap / double($dbu)}] [expr {$need / double($dbu)}] $rule]
    }
    puts [format "  %s track %d (%s %.3f um) closed over %.3f um: %s %s, %.3f um wide, %s %.3f to %.3f um, %s" \
      $layer_name [expr {$index * $rule_every}] [expr {$horizontal ? "y" : "x"}] [expr {$centre / double($dbu)}] \
      [expr {$length / double($dbu)}] $kind $owner [expr {$width / double($dbu)}] [expr {$horizontal ? "x" : "y"}] \
      [expr {$begin / double($dbu)}] [expr {$end / double($dbu)}] $distance]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set failed {}
foreach clock $rule_clocks {
  if {[dict get $trunk_off $clock] > 0} { lappend failed "$clock trunk wire off [join $rule_trunk /]" }
  if {[dict get $leaf_off $clock] > 0}  { lappend failed "$clock leaf wire off [join $rule_leaf /]" }
}
if {[llength $unpadded]} { lappend failed "unpadded cells" }
if {$closed_total} { lappend failed "closed reserved tracks" }
if {[llength $failed]} {
  fail [join $failed ", "]
}
puts "conformance: PASS, trunk wire off [join $rule_trunk /] 0 um, unpadded cells 0, closed reserved tracks 0, leaf wire off [join $rule_leaf /] 0 um, clocks [join $rule_clocks {, }]"
exit 0
