# ==============================================================================
# conformance.tcl     Clock trunk, padding and reserved-track counts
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
# 1. Clock trunk wire off M5 and M6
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

set network [clock_network $clock_port]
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

set trunk_nets [dict get $network trunk]
set leaf_nets  [dict get $network leaf]
if {![llength $trunk_nets] || ![llength $leaf_nets]} {
  fail "no clock tree on $clock_port ([llength $trunk_nets] trunk, [llength $leaf_nets] leaf nets)"
}
set routed 0
foreach net [concat $trunk_nets $leaf_nets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed != [llength $trunk_nets] + [llength $leaf_nets]} {
  fail "only $routed of [expr {[llength $trunk_nets] + [llength $leaf_nets]}] clock nets are routed"
}

lassign [off_layers $trunk_nets $rule_trunk] trunk_off trunk_worst
lassign [off_layers $leaf_nets  $rule_leaf]  leaf_off  leaf_worst
puts [format "conformance: clock trunk, %d nets, %.3f um off %s beyond pin access" \
  [llength $trunk_nets] $trunk_off [join $rule_trunk /]]
foreach item [lrange $trunk_worst 0 4] {
  puts [format "  %-40s %.3f um" [lindex $item 0] [expr {[lindex $item 1] / double($dbu)}]]
}
puts [format "conformance: clock leaves, %d nets, %.3f um off %s beyond pin access" \
  [llength $leaf_nets] $leaf_off [join $rule_leaf /]]
foreach item [lrange $leaf_worst 0 4] {
  puts [format "  %-40s %.3f um" [lindex $item 0] [expr {[lindex $item 1] / double($dbu)}]]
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
# 3. Block shapes on reserved M6 and M7 tracks
# ------------------------------------------------------------------------------
# Track k is reserved when k is a multiple of four, counting from the first
# track at the die origin; its footprint is the layer's width about the track
set reserved [dict create]
foreach layer_name $rule_reserved {
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set axis   y
  } else {
    set tracks [$grid getGridX]
    set axis   x
  }
  set start  [lindex $tracks 0]
  set period [expr {[lindex $tracks $rule_every] - $start}]
  dict set reserved $layer_name [list $axis $start $period [expr {[$layer getWidth] / 2}] [lindex $tracks end]]
}

proc on_reserved {layer_name x1 y1 x2 y2} {
  if {![dict exists $::reserved $layer_name]} { return 0 }
  lassign [dict get $::reserved $layer_name] axis start period half last
  if {$axis eq "y"} {
    set low $y1; set high $y2
  } else {
    set low $x1; set high $x2
  }
  set index  [expr {int(ceil(double($low - $half - $start) / $period))}]
  set index  [expr {max($index, 0)}]
  set centre [expr {$start + $index * $period}]
  expr {$centre <= $last && $centre - $half < $high && $centre + $half > $low}
}

# A strap or a via of the grid, as {layer xMin yMin xMax yMax} metal shapes
proc strap_shapes {box} {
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

set hits [dict create wires 0 vias 0 pins 0 straps 0]
set examples {}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 via
    if {[on_reserved $layer $x1 $y1 $x2 $y2]} {
      dict incr hits [expr {$via ? "vias" : "wires"}]
      lappend examples "[$net getName] $layer ($x1 $y1) ($x2 $y2)"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach part [strap_shapes $box] {
        lassign $part layer x1 y1 x2 y2
        if {[on_reserved $layer $x1 $y1 $x2 $y2]} {
          dict incr hits straps
          lappend examples "[$net getName] $layer ($x1 $y1) ($x2 $y2)"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [on_reserved [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict incr hits pins
        lappend examples "pin [$bterm getName] [$layer getName]"
      }
    }
  }
}
set reserved_total [tcl::mathop::+ {*}[dict values $hits]]
puts [format "conformance: reserved tracks, %d shapes on every fourth %s track (wires %d, vias %d, straps %d, pins %d)" \
  $reserved_total [join $rule_reserved /] [dict get $hits wires] [dict get $hits vias] \
  [dict get $hits straps] [dict get $hits pins]]
foreach example [lrange $examples 0 4] {
  puts "  $example"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set failed {}
if {$trunk_off > 0} { lappend failed "trunk wire off [join $rule_trunk /]" }
if {$leaf_off > 0}  { lappend failed "leaf wire off [join $rule_leaf /]" }
if {[llength $unpadded]} { lappend failed "unpadded cells" }
if {$reserved_total} { lappend failed "shapes on reserved tracks" }
if {[llength $failed]} {
  fail [join $failed ", "]
}
puts "conformance: PASS, trunk wire off [join $rule_trunk /] 0 um, unpadded cells 0, reserved-track shapes 0, leaf wire off [join $rule_leaf /] 0 um"
exit 0
