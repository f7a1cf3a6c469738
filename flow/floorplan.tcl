# ==============================================================================
# floorplan.tcl     Outline, macro rows, pins, reserved tracks, taps
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------------------
# Utilization counts unpadded standard cells plus macros over the core, so the
# outline follows the netlist and is printed for the record
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# Until RTL freeze the outline follows the netlist; from it on, the frozen
# outline holds and the utilization is only reported
if {[llength $frozen_outline]} {
  lassign $frozen_outline core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_width  [expr {sqrt($core_target / $aspect_ratio)}]
  set core_width  [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]
}
set core_area   [expr {$core_width * $core_height}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$core_height / $core_width}]]

# The die and the track grid share the origin. The core leaves the first and
# last row of the die empty: a cell's layout reaches 22 nm past its row (gate
# cut) and the rails and their via stacks are centred on the row edges, so
# rows that fill the die put shapes past its north and south edges.
set core_inset [expr {$row_inset * $row_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 $core_inset $core_width [expr {$core_height - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "core: %.3f x %.3f um, %d rows" $core_width [expr {$core_height - 2 * $core_inset}] \
  [llength [$block getRows]]]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

proc expect_macros {role insts count} {
  if {[llength $insts] != $count} {
    error "floorplan: expected $count $role macros, found [llength $insts]"
  }
}

set tag_macros     [macros_of fakeram_256x64 *cache*]
set buffer_macros  [lmap inst [macros_of fakeram_256x64] {
  if {[string match *cache* [$inst getName]]} continue
  if {![regexp {fetch|block} [$inst getName]]} continue
  set inst
}]
set data_macros    [macros_of fakeram7_256x34]
set context_macros [macros_of fakeram7_64x256]

expect_macros "ancestor cache tag"  $tag_macros     2
expect_macros "block buffer"        $buffer_macros  2
expect_macros "ancestor cache data" $data_macros    4
expect_macros "request context"     $context_macros 2

# Pins sit on the west edge in R0, so the west macro of a pair is mirrored
# (MY) and both face the channel between them
proc pair_width {pair} {
  set width 0.0
  foreach inst $pair {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($::dbu)}]
  }
  return [expr {$width + $::pair_channel}]
}

proc place_row {pairs y_of} {
  set total 0.0
  foreach pair $pairs {
    set total [expr {$total + [pair_width $pair]}]
  }
  set gap [expr {($::core_width - $total) / ([llength $pairs] - 1)}]
  if {$gap < $::pair_gap_min} {
    error [format "floorplan: macro row needs %.2f um, core is %.2f um wide" \
      [expr {$total + $::pair_gap_min * ([llength $pairs] - 1)}] $::core_width]
  }

  set x 0.0
  foreach pair $pairs {
    lassign $pair west east
    set west_width [expr {[[$west getMaster] getWidth] / double($::dbu)}]
    set east_x     [expr {$x + $west_width + $::pair_channel}]
    set east_x     [expr {floor($east_x / $::site_width) * $::site_width}]
    place_macro -macro_name [$west getName] -location [list $x [apply $y_of $west]] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x [apply $y_of $east]] -orientation R0
    set x [expr {floor(($x + [pair_width $pair] + $gap) / $::site_width) * $::site_width}]
  }
}

set south_y {{inst} {
  expr {round($::macro_edge_margin / $::row_height) * $::row_height}
}}
set north_y {{inst} {
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  expr {floor(($::core_height - $height - $::macro_edge_margin) / $::row_height) * $::row_height}
}}

# North: cache data, tags in the middle for the way select, cache data
place_row [list [lrange $data_macros 0 1] $tag_macros [lrange $data_macros 2 3]] $north_y
# South: request context under the intake, block buffer beside the lanes
place_row [list $context_macros $buffer_macros] $south_y

# Band between the rows, for the hit pins and the edge pins
set south_top    0.0
set north_bottom $core_height
foreach inst [concat $tag_macros $buffer_macros $data_macros $context_macros] {
  set box [$inst getBBox]
  if {[$box yMin] < $core_height * $dbu / 2} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------
# Routing blockages cover every fourth track of M6 and M7, counting from the
# kit's track 0 at the die origin
set die [$block getDieArea]
foreach layer_name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half  [expr {[$layer getWidth] / 2}]
  set count 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set center [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$center - $half}] [$die yMin] [expr {$center + $half}] [$die yMax]
    }
    incr count
  }
  puts "reserved tracks: $count on $layer_name"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  lsort -dictionary [lmap port $ports { get_name $port }]
}

# Hit request: west, between the macro rows, spread evenly over the layers of
# hit_layers (M4 alone at present), never on a reserved track
set hit_pins [concat hit_valid hit_ready [bus_ports {hit_data[*]}]]
set band_low  [expr {$south_top + 2 * $macro_halo}]
set band_high [expr {$north_bottom - 2 * $macro_halo}]
set hit_step  [expr {($band_high - $band_low) / [llength $hit_pins]}]

proc free_track {layer_name target} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set index  [expr {round(($target * $::dbu - $origin) / double($pitch))}]
  if {$layer_name in $::reserved_layers && $index % $::reserved_every == 0} {
    incr index
  }
  expr {($origin + $index * $pitch) / double($::dbu)}
}

set index 0
foreach pin $hit_pins {
  set layer [lindex $hit_layers [expr {$index % [llength $hit_layers]}]]
  set y     [free_track $layer [expr {$band_low + ($index + 0.5) * $hit_step}]]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  # The location is the pin's centre: half its length in, so that it ends on
  # the die edge
  place_pin -pin_name $pin -layer $layer -location [list [expr {2 * $width}] $y] -pin_size [list [expr {4 * $width}] $width]
  incr index
}

# Other interfaces by edge: tri_ east between the macro rows, where M4 is free
# of macro blockages, l1_ north, clocks, resets, register port and scan
# south on M5. Each edge keeps the order that the pin placer gave its pins in
# release 1.0 (flow/pins_release_1.tcl), and the pins are spread evenly over
# the edge's span, on free tracks clear of the M5 straps.
set release_1_pins {}
set table [open $flow_dir/pins_release_1.tcl]
foreach line [split [read $table] "\n"] {
  if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\w+) -location \{(\S+) (\S+)\}} $line -> pin layer x y]} {
    lappend release_1_pins [list $pin $layer $x $y]
  }
}
close $table

proc edge_of {x y} {
  # Release 1.0's outline, 152.280 x 228.420 um
  if {$y < 1.0} { return south }
  if {$y > 227.0} { return north }
  if {$x > 151.0} { return east }
  return west
}

# A track of the layer's grid across the edge, nearest the target and off
# the M5 straps, which the power grid stage draws at the core's pitch
proc edge_track {layer_name target} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set index  [expr {round(($target * $::dbu - $origin) / double($pitch))}]
  set step   1
  while 1 {
    set position [expr {($origin + $index * $pitch) / double($::dbu)}]
    set phase    [expr {fmod($position - $::m5_pitch / 2, $::m5_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $::m5_pitch}] }
    set clear    [expr {min($phase, $::m5_pitch - $phase) > $::m5_width / 2 + $::pin_strap_clearance}]
    if {$layer_name ne "M5" || $clear} {
      return $position
    }
    set index [expr {$index + $step}]
    set step  [expr {$step > 0 ? -$step - 1 : -$step + 1}]
  }
}

proc spread_edge {edge pins low high} {
  set step [expr {($high - $low) / [llength $pins]}]
  set index 0
  foreach entry $pins {
    lassign $entry pin layer
    set width  [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set depth  [expr {4 * $width}]
    set along  [edge_track $layer [expr {$low + ($index + 0.5) * $step}]]
    switch $edge {
      north { set location [list $along [expr {$::core_height - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $along [expr {$depth / 2}]];                   set size [list $width $depth] }
      east  { set location [list [expr {$::core_width - $depth / 2}] $along];   set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" [llength $pins] $edge $step]
}

foreach edge {north south east} {
  set pins {}
  foreach entry $release_1_pins {
    lassign $entry pin layer x y
    if {[edge_of $x $y] eq $edge} {
      lappend pins [list $pin $layer [expr {$edge eq "east" ? $y : $x}]]
    }
  }
  set pins [lsort -real -index 2 $pins]
  if {$edge eq "east"} {
    spread_edge $edge $pins $band_low $band_high
  } else {
    spread_edge $edge $pins $pin_edge_margin [expr {$core_width - $pin_edge_margin}]
  }
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} { incr placed }
}
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "floorplan: $placed of $signal_ports signal pins placed"
}

# ------------------------------------------------------------------------------
# Taps and padding
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
