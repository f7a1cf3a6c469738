# ==============================================================================
# views.tcl     Hand-off views of the routed block
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

set view        $::env(VIEW)
set handoff_dir $build_dir/handoff
set work_dir    $build_dir/handoff_work
file mkdir $handoff_dir $work_dir

read_db $build_dir/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------
# Box a minus box b, as the pieces of a that remain
proc subtract {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set pieces {}
  set x1 [expr {max($ax1, $bx1)}]
  set x2 [expr {min($ax2, $bx2)}]
  if {$bx1 > $ax1} { lappend pieces [list $ax1 $ay1 $bx1 $ay2] }
  if {$bx2 < $ax2} { lappend pieces [list $bx2 $ay1 $ax2 $ay2] }
  if {$by1 > $ay1} { lappend pieces [list $x1 $ay1 $x2 $by1] }
  if {$by2 < $ay2} { lappend pieces [list $x1 $by2 $x2 $ay2] }
  return $pieces
}

proc clip_to_die {x1 y1 x2 y2} {
  list [expr {max($x1, [$::die xMin])}] [expr {max($y1, [$::die yMin])}] \
       [expr {min($x2, [$::die xMax])}] [expr {min($y2, [$::die yMax])}]
}

# Constraints of one mode, with the corner's parasitics loaded so that the
# port budgets take their reference register from the routed clock tree
proc read_mode {mode spef {drop_driving_cell 0}} {
  set source [open $::project_dir/constraints/$mode.sdc]
  set sdc    $::work_dir/$mode.sdc
  set target [open $sdc w]
  foreach line [split [read $source] "\n"] {
    if {!($drop_driving_cell && [string match "set_driving_cell*" [string trim $line]])} {
      puts $target $line
    }
  }
  close $source
  close $target

  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# The abstract holds the signal pins, the M8 and M9 straps as supply pins,
# and obstructions over the whole block on M1 to M5. On M6 and M7 it marks
# each of the block's own tracks with a line 2 nm wide at the track's
# centre, along the whole block, and leaves the reserved tracks free. The
# lines carry DESIGNRULEWIDTH 0.032, so spacing is counted as from a wire of
# minimum width. The kit allows right-way M6 and M7 wires only on the track
# grid (its RIGHTWAYONGRIDONLY rule), and the cut layer between the two is
# obstructed over the whole block, so a router that keeps the kit's rules
# can put a wire of the top on a reserved track only, as if the lines were
# the block's wires at their full 32 nm (a wrong-way piece of wire could
# reach 15 nm further towards an own track than beside a full-width wire).
# Drawn at full width, a wire crosses a global-routing cell edge at about
# every other own track, and the global router then takes a track off both
# cells, which left rows of cells with no free track and moved most GPU nets
# of the router test onto other tracks; drawn as one obstruction between two
# reserved tracks, the detailed router costs its paths by the drawn width
# (72 nm of spacing from metal wider than 32 nm) and wanders between the
# reserved tracks. A block shape on M6 or M7 that an own track's wire would
# not cover is obstructed as drawn, and a reserved track that a block shape
# comes too near to gets a line as well (closed).
if {$view eq "abstract"} {
  set reserved [dict create]
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set start  [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $start}]
    set period [expr {[lindex $tracks $reserved_every] - $start}]
    set count  [expr {([llength $tracks] + $reserved_every - 1) / $reserved_every}]
    dict set reserved $layer_name [list $horizontal $start $pitch $period $count]
  }

  # Lanes that a shape of the block comes too near to, by the spacing that
  # its width asks from a GPU wire on the reserved track
  set closed    [dict create]
  set uncovered [dict create]
  set wide_shapes [dict create]
  proc close_lanes {layer_name x1 y1 x2 y2 kind} {
    # The nearest shape wider than the minimum to the outline, on each layer
    set layer [$::tech findLayer $layer_name]
    if {[$layer getType] eq "ROUTING" && min($x2 - $x1, $y2 - $y1) > [$layer getWidth]} {
      set distance [tcl::mathfunc::min [expr {$x1 - [$::die xMin]}] [expr {$y1 - [$::die yMin]}] \
                                       [expr {[$::die xMax] - $x2}] [expr {[$::die yMax] - $y2}]]
      set spacing  [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
      if {![dict exists $::wide_shapes $layer_name] || $distance - $spacing < [lindex [dict get $::wide_shapes $layer_name] 0]} {
        dict set ::wide_shapes $layer_name [list [expr {$distance - $spacing}] $distance $spacing]
      }
    }
    if {![dict exists $::reserved $layer_name]} return
    lassign [dict get $::reserved $layer_name] horizontal start pitch period count
    set layer [$::tech findLayer $layer_name]
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing $width [expr {max($x2 - $x1, $y2 - $y1)}]]}]
    lassign [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}] low high
    set first [expr {max(0, int(floor(double($low - $reach - $start) / $period)))}]
    set last  [expr {min($count - 1, int(ceil(double($high + $reach - $start) / $period)))}]
    for {set index $first} {$index <= $last} {incr index} {
      set center [expr {$start + $index * $period}]
      if {$center - $reach < $high && $center + $reach > $low} {
        dict set ::closed "$layer_name $index" $kind
      }
    }

    # A shape that no own track's wire of minimum width covers across its
    # track is kept in the obstruction as drawn
    set half  [expr {[$layer getWidth] / 2}]
    set track [expr {int(round(double(($low + $high) / 2 - $start) / $pitch))}]
    set center [expr {$start + $track * $pitch}]
    if {$track % $::reserved_every == 0 || $low < $center - $half || $high > $center + $half} {
      dict lappend ::uncovered $layer_name [list $x1 $y1 $x2 $y2]
    }
  }

  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
              if {$layer ne "NULL"} {
                close_lanes [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via
              }
            }
          } else {
            close_lanes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach part [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
          set layer [$part getTechLayer]
          if {$layer ne "NULL"} {
            close_lanes [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax] strap
          }
        }
      }
    }
  }

  # Track lines: one 2 nm wide along every own track and every closed
  # reserved track, across the whole die, and the uncovered shapes
  set track_wires [dict create]
  set line_half [expr {max(1, [$tech getDbUnitsPerMicron] / 1000)}]
  dict for {layer_name lane} $reserved {
    lassign $lane horizontal start pitch period count
    set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
    set span [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set causes [dict create]
    set open 0
    for {set track 0} {$start + $track * $pitch <= $span} {incr track} {
      set index [expr {$track / $reserved_every}]
      if {$track % $reserved_every == 0} {
        if {![dict exists $closed "$layer_name $index"]} {
          incr open
          continue
        }
        dict incr causes [dict get $closed "$layer_name $index"]
      }
      set center [expr {$start + $track * $pitch}]
      set low    [expr {max($center - $line_half, $horizontal ? [$die yMin] : [$die xMin])}]
      set high   [expr {min($center + $line_half, $span)}]
      if {$horizontal} {
        dict lappend track_wires $layer_name [list [$die xMin] $low [$die xMax] $high]
      } else {
        dict lappend track_wires $layer_name [list $low [$die yMin] $high [$die yMax]]
      }
    }
    # Beyond the outermost tracks, the die is obstructed from where the next
    # track's wire would begin, so that no wire of the top reaches past the
    # outline onto the block while a GPU wire on the outermost reserved
    # track keeps its spacing
    set reach [expr {$pitch - $half}]
    set low   [expr {$horizontal ? [$die yMin] : [$die xMin]}]
    set first [expr {$start + int(ceil(double($low - $start) / $pitch)) * $pitch}]
    set last  [expr {$start + int(floor(double($span - $start) / $pitch)) * $pitch}]
    foreach {edge_low edge_high} [list $low [expr {$first - $reach}] [expr {$last + $reach}] $span] {
      if {$edge_high <= $edge_low} continue
      if {$horizontal} {
        dict lappend track_wires $layer_name [list [$die xMin] $edge_low [$die xMax] $edge_high]
      } else {
        dict lappend track_wires $layer_name [list $edge_low [$die yMin] $edge_high [$die yMax]]
      }
    }
    set extra [expr {[dict exists $uncovered $layer_name] ? [llength [dict get $uncovered $layer_name]] : 0}]
    if {$extra} {
      dict lappend track_wires $layer_name {*}[dict get $uncovered $layer_name]
    }
    puts "abstract: $layer_name $open of $count reserved tracks open, closed by [expr {[dict size $causes] ? $causes : {nothing}}];\
      $extra block shapes outside the own tracks' wires"
  }

  # Signal pins, clipped to the outline: edge pins are centred on the die edge
  set clipped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set outside 0
      foreach box [$bpin getBoxes] {
        set clip [clip_to_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$clip ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set outside 1 }
        lappend boxes [list [$box getTechLayer] {*}$clip]
      }
      if {!$outside} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr clipped
    }
  }

  # Supply pins: each M8 and M9 strap of the mesh, in place of the grid's own
  # pin shapes, which also hold the rail ends on M1 and M2
  set supply_pins [dict create]
  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
        odb::dbBox_create $bpin [$box getTechLayer] {*}[clip_to_die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict incr supply_pins "$net_name [[$box getTechLayer] getName]"
      }
    }
    $bpin setPlacementStatus FIRM
  }

  # Notches about the signal pins, at the layer's spacing
  set notches [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer   [$box getTechLayer]
        set spacing [$layer getSpacing]
        dict lappend notches [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }

  # The block's own contents give way to the obstructions
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  # The port nets and buffers that placement kept dont-touch go too
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }

  # Obstructions: the die on M1 to M5 and the track lines on M6 and M7, each
  # less the notches. The edge strips are cut apart from the middle first, so
  # that a notch splits only its own strip.
  set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
  set notch_depths [dict create]
  set rectangles 0
  foreach layer_name $obstructed_layers {
    set layer [$tech findLayer $layer_name]
    if {[dict exists $track_wires $layer_name]} {
      set pieces [dict get $track_wires $layer_name]
      if {[dict exists $notches $layer_name]} {
        foreach cut [dict get $notches $layer_name] {
          set remaining {}
          foreach piece $pieces {
            lappend remaining {*}[subtract $piece $cut]
          }
          set pieces $remaining
        }
      }
      foreach piece $pieces {
        odb::dbObstruction_create $block $layer {*}$piece
      }
      incr rectangles [llength $pieces]
      puts "abstract: $layer_name obstruction of [llength $pieces] rectangles, track lines and edges"
      continue
    }
    set edge  0
    if {[dict exists $notches $layer_name]} {
      foreach notch [dict get $notches $layer_name] {
        lassign $notch x1 y1 x2 y2
        set depth [tcl::mathfunc::min [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}] \
                                      [expr {[$die xMax] - $x1}] [expr {[$die yMax] - $y1}]]
        set edge [expr {max($edge, $depth)}]
      }
      dict set notch_depths $layer_name $edge
    }

    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x1 y1 x2 y2
    if {$edge} {
      set pieces [list [list $x1 $y1 $x2 [expr {$y1 + $edge}]] \
                       [list $x1 [expr {$y2 - $edge}] $x2 $y2] \
                       [list $x1 [expr {$y1 + $edge}] [expr {$x1 + $edge}] [expr {$y2 - $edge}]] \
                       [list [expr {$x2 - $edge}] [expr {$y1 + $edge}] $x2 [expr {$y2 - $edge}]] \
                       [list [expr {$x1 + $edge}] [expr {$y1 + $edge}] [expr {$x2 - $edge}] [expr {$y2 - $edge}]]]
    } else {
      set pieces [list [list $x1 $y1 $x2 $y2]]
    }

    set cuts {}
    if {[dict exists $notches $layer_name]} {
      set cuts [concat $cuts [dict get $notches $layer_name]]
    }
    foreach cut $cuts {
      set remaining {}
      foreach piece $pieces {
        lappend remaining {*}[subtract $piece $cut]
      }
      set pieces $remaining
    }

    foreach piece $pieces {
      odb::dbObstruction_create $block $layer {*}$piece
    }
    incr rectangles [llength $pieces]
    puts "abstract: $layer_name obstruction of [llength $pieces] rectangles"
  }

  # The cut layer between the reserved layers, over the whole block
  set cut_layer [[$tech findLayer [lindex $reserved_layers 0]] getUpperLayer]
  if {$cut_layer eq "NULL" || [$cut_layer getType] ne "CUT" || [[$cut_layer getUpperLayer] getName] ne [lindex $reserved_layers 1]} {
    error "views: no cut layer between [join $reserved_layers { and }]"
  }
  odb::dbObstruction_create $block $cut_layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  puts "abstract: [$cut_layer getName] obstructed over the whole block"

  puts "abstract: $clipped signal pins clipped to the outline, supply pins $supply_pins"
  write_abstract_lef -bloat_factor 0 $handoff_dir/$design.lef

  # The M6 and M7 lines stand for minimum-width wires, and the notches
  # about the pins on M4 and M5 leave the minimum spacing, so on these layers
  # the router must keep minimum spacing to the obstructions, not the wide
  # spacing that their drawn width would ask (without it, the detailed
  # router finds no access to any pin). On a pin layer that holds only where
  # no block shape wider than the minimum lies within its wide spacing of
  # the notches, which reach the edge depth into the block.
  set rule_width_layers [lsort -unique [concat [dict keys $notches] $reserved_layers]]
  foreach layer_name [dict keys $notches] {
    if {[dict exists $wide_shapes $layer_name]} {
      lassign [dict get $wide_shapes $layer_name] room distance spacing
      set depth [dict get $notch_depths $layer_name]
      set unit  [$tech getDbUnitsPerMicron]
      if {$room < $depth} {
        error [format "views: a %s shape wider than the minimum lies %.3f um from the outline, within %.3f um of spacing and the notches' %.3f um" \
          $layer_name [expr {$distance / double($unit)}] [expr {$spacing / double($unit)}] [expr {$depth / double($unit)}]]
      }
      puts [format "abstract: %s nearest wide shape %.3f um from the outline (spacing %.3f um, notches %.3f um deep)" \
        $layer_name [expr {$distance / double($unit)}] [expr {$spacing / double($unit)}] [expr {$depth / double($unit)}]]
    } else {
      puts "abstract: $layer_name no shape wider than the minimum"
    }
  }
  set source [open $handoff_dir/$design.lef]
  set text   [read $source]
  close $source
  set obstruction_start [string first "\n  OBS" $text]
  if {$obstruction_start < 0} {
    error "views: no obstructions in $handoff_dir/$design.lef"
  }
  set head [string range $text 0 $obstruction_start-1]
  set tail [string range $text $obstruction_start end]
  foreach layer_name $rule_width_layers {
    set rule_width [format %g [expr {[[$tech findLayer $layer_name] getWidth] / double([$tech getDbUnitsPerMicron])}]]
    set marked [regsub -all "LAYER $layer_name ;" $tail "LAYER $layer_name DESIGNRULEWIDTH $rule_width ;" tail]
    if {!$marked} {
      error "views: no $layer_name obstruction in $handoff_dir/$design.lef"
    }
  }
  set target [open $handoff_dir/$design.lef w]
  puts -nonewline $target $head$tail
  close $target
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# One mode a session, since a second read_sdc would keep the first mode's
# exceptions. The written file has every name and budget resolved, so the
# top reads it without the sign-off command's SDC procedures.
if {$view in {func shift}} {
  read_libraries
  read_mode $view $handoff_dir/${design}_ss.spef
  write_sdc $handoff_dir/${design}_$view.sdc
  exit
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The physical netlist holds every cell and the supply connections, as LVS
# reads it; the logical one leaves out fill, decap and taps
if {$view eq "netlist"} {
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
  write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner and mode
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top. The SRAM views are
# typical only and serve every corner. Each corner and mode has two models:
# one with the block's clocks ideal, for a top with ideal clocks, and one
# with its clock tree propagated, for a top after its own tree.
lassign [split $view _] corner mode clocking
if {$mode ni {func shift} || $clocking ni {ideal propagated}} {
  error "views: unknown view $view"
}
set sram_libs [lmap name $sram_names { string cat $lib_dir/$name.lib }]
switch $corner {
  ss      { set libraries $slow_libs }
  ff      { set libraries [concat $fast_libs $sram_libs] }
  tt      { set libraries [concat [string map {_SS_ _TT_} [lrange $slow_libs 0 end-[llength $sram_names]]] $sram_libs] }
  default { error "views: unknown corner $corner" }
}
foreach lib $libraries {
  read_liberty $lib
}

# The driving cell on the clock port would be counted into every arc, so the
# model is written from a copy of the constraints without set_driving_cell
read_mode $mode $handoff_dir/${design}_$corner.spef 1
if {$clocking eq "ideal"} {
  unset_propagated_clock [all_clocks]
}

set model ${design}_${corner}_${mode}_$clocking
write_timing_model -library_name $model -cell_name $design $work_dir/$model.lib

# The generator leaves the derates off the clock-to-output arcs, so they are
# applied afterwards; cell and net derates must then be equal
set source [open $project_dir/constraints/$mode.sdc]
set derates [dict create]
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay$} [string trim $line] -> side value]} {
    dict lappend derates $side $value
  }
}
close $source
foreach side {early late} {
  if {![dict exists $derates $side] || [llength [lsort -unique -real [dict get $derates $side]]] != 1} {
    error "views: no single $side derate in constraints/$mode.sdc"
  }
}

# Margins in ps, each in the pessimistic direction of its arc: table
# interpolation for every model (up to 0.21 ps seen on layout 03 G), and for
# the propagated model the clock pin's lumped load in place of its port
# net (up to 2.07 ps seen there, the pin driven by a BUFx4)
set interpolation_margin 1.0
set clock_pin_margin     [expr {$clocking eq "propagated" ? 2.0 : 0.0}]
set margin               [expr {$interpolation_margin + $clock_pin_margin}]
set margin_options [list --early [lindex [dict get $derates early] 0] --late [lindex [dict get $derates late] 0] \
                         --setup-margin $margin --hold-margin $margin --output-margin $margin]

# Ideal clock nets carry no wire in the model, so a clock pin takes its port
# net's wire as well, for the top's tree. The resets are bounded with the
# clock latency ignored, so the propagated model takes their arcs, which
# hold no latency, from the ideal one.
if {$clocking eq "ideal"} {
  lappend margin_options --clock-wire
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    with_output_to_variable report [list report_net -digits 6 $port]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
      error "views: no wire capacitance of $port in: $report"
    }
    lappend margin_options $port=$wire
  }
} else {
  lappend margin_options --arcs-from $handoff_dir/${design}_${corner}_${mode}_ideal.lib --arc-pins rst_core_n rst_reg_n
}
puts [exec python3 $project_dir/scripts/model_margin.py $work_dir/$model.lib --out $handoff_dir/$model.lib {*}$margin_options]
