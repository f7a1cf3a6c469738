# ==============================================================================
# pdn.tcl     Rails, M5 to M9 grid, SRAM straps
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/scan.odb
read_libraries

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The generator builds the rails, the M5 straps and the M8/M9 mesh. The M6 and
# M7 layers, which hold the reserved tracks, take bundles drawn below.
define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width   -pitch $m5_pitch   -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V8 cuts at the default pitch break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------
# M5 straps cross the SRAMs' M4 supply pins; the M6 bundles join them above
define_pdn_grid -name sram -macro -cells $sram_names -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch [expr {$m5_pitch / 4}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# M6 and M7 bundles
# ------------------------------------------------------------------------------
# A strap wider than the minimum asks 72 nm of spacing and closes the reserved
# track beside it. Each strap is therefore a bundle of minimum-width wires on
# the three free tracks between two reserved tracks, never merged into one
# shape. The cuts keep the kit's spacing: V6 cuts at alternate squares of the
# nine crossings of two bundles (a checkerboard, 45 nm corner to corner), and
# V5 and V7 cuts on the two outer wires of a bundle only.
set tech [ord::get_db_tech]
set core [$block getCoreArea]

proc um {value} {
  expr {round($value * $::dbu)}
}

# Wire centres of each bundle of a net on a layer, as lists of three
proc bundles {layer_name net_name} {
  set layer  [$::tech findLayer $layer_name]
  set grid   [$::block findTrackGrid $layer]
  set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set first  [lindex $across 0]
  set pitch  [expr {[lindex $across 1] - $first}]
  set period [expr {$pitch * $::reserved_every}]
  set step   [expr {round([dict get $::bundle_pitch $layer_name] * $::dbu / $period)}]
  set phase  [expr {$::bundle_phase + ($net_name eq "VSS" ? $step / 2 : 0)}]
  if {$step * $period != [um [dict get $::bundle_pitch $layer_name]] || $step % 2} {
    error "pdn: the $layer_name bundle pitch is no even multiple of the reserved period"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list [$::core yMin] [$::core yMax]] low high
  } else {
    lassign [list [$::core xMin] [$::core xMax]] low high
  }
  set half [expr {[$layer getWidth] / 2}]
  set found {}
  for {set index $phase} {1} {incr index $step} {
    set reserved [expr {$first + $index * $period}]
    set wires [lmap track {1 2 3} { expr {$reserved + $track * $pitch} }]
    if {[lindex $wires end] + $half > $high} break
    if {[lindex $wires 0] - $half >= $low} {
      lappend found $wires
    }
  }
  return $found
}

# Cut positions along a span, at a pitch, centred, with a margin at each end
proc cut_centres {low high margin pitch} {
  set room [expr {$high - $low - 2 * $margin}]
  if {$room < 0} { return {} }
  set count [expr {int($room / $pitch) + 1}]
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  lmap index [lsearch -all [lrepeat $count x] x] { expr {round($start + $index * $pitch)} }
}

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set half6 [expr {[$m6 getWidth] / 2}]
set half7 [expr {[$m7 getWidth] / 2}]
set cut_pitch [um $bundle_cut_pitch]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5_boxes {}
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M5 { lappend m5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set rows    [bundles M6 $net_name]
  set columns [bundles M7 $net_name]
  set counts  [dict create wires 0 V5 0 V6 0 V7 0]

  foreach bundle $rows {
    foreach y $bundle {
      odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half6}] [$core xMax] [expr {$y + $half6}] STRIPE
      dict incr counts wires
    }
    # V5 onto every M5 strap that the outer wires cross, the M5 landing
    # reaching 27 nm either side of the wire's centre
    foreach y [list [lindex $bundle 0] [lindex $bundle 2]] {
      foreach box $m5_boxes {
        lassign $box x1 y1 x2 y2
        if {$y - [um 0.027] < $y1 || $y + [um 0.027] > $y2} continue
        foreach x [cut_centres $x1 $x2 [um 0.012] $cut_pitch] {
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          dict incr counts V5
        }
      }
    }
  }

  foreach bundle $columns {
    foreach x $bundle {
      odb::dbSBox_create $swire $m7 [expr {$x - $half7}] [$core yMin] [expr {$x + $half7}] [$core yMax] STRIPE
      dict incr counts wires
    }
    # V7 onto every M8 strap that the outer wires cross
    foreach x [list [lindex $bundle 0] [lindex $bundle 2]] {
      foreach box $m8_boxes {
        lassign $box x1 y1 x2 y2
        if {$x - [um 0.027] < $x1 || $x + [um 0.027] > $x2} continue
        foreach y [cut_centres $y1 $y2 [um 0.020] $cut_pitch] {
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          dict incr counts V7
        }
      }
    }
    # V6 checkerboard at each crossing with an M6 bundle. Five cuts of nine
    # join the outer wires to each other and the middle wires only to each
    # other, so the crossings alternate between that pattern and the four
    # other cuts, which join each middle wire to the outer ones
    set column_index [lsearch -exact $columns $bundle]
    set row_index 0
    foreach row $rows {
      set parity [expr {($row_index + $column_index) % 2}]
      incr row_index
      foreach i {0 1 2} {
        foreach j {0 1 2} {
          if {($i + $j) % 2 != $parity} continue
          odb::dbSBox_create $swire $via67 [lindex $bundle $j] [lindex $row $i] STRIPE
          dict incr counts V6
        }
      }
    }
  }
  puts "pdn: $net_name [llength $rows] M6 and [llength $columns] M7 bundles, [dict get $counts wires] wires,\
    cuts V5 [dict get $counts V5], V6 [dict get $counts V6], V7 [dict get $counts V7]"
  foreach layer_name {V5 V6 V7} {
    if {![dict get $counts $layer_name]} {
      error "pdn: no $layer_name cut on $net_name"
    }
  }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Strap and via shapes of the grid on a reserved track are an error
set reserved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $reserved_layers} continue
        foreach obstruction [$block getObstructions] {
          set area [$obstruction getBBox]
          if {[$area getTechLayer] ne $layer} continue
          if {[$shape xMin] < [$area xMax] && [$shape xMax] > [$area xMin] &&
              [$shape yMin] < [$area yMax] && [$shape yMax] > [$area yMin]} {
            incr reserved
          }
        }
      }
    }
  }
}
if {$reserved} {
  error "pdn: $reserved grid shapes on reserved tracks"
}

# The kit gives M8 and M9 no resistance, which stops drop analysis
dict for {layer resistance} $mesh_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
