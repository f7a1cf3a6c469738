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
# Strap offsets
# ------------------------------------------------------------------------------
# M6 and M7 straps run midway between two reserved tracks, so that neither
# they nor their via landings touch one. The grid centres a strap half a pitch
# past its offset, and that pitch is an even multiple of the reserved period.
proc between_reserved {layer_name} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first  [lindex $tracks 0]
  set period [expr {[lindex $tracks $::reserved_every] - $first}]
  expr {($first + $period / 2.0) / $::dbu}
}

set m6_offset [between_reserved M6]
set m7_offset [between_reserved M7]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width   -pitch $m5_pitch   -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width   -pitch $m6_pitch   -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width   -pitch $m7_pitch   -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the kit's spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM straps
# ------------------------------------------------------------------------------
# M5 straps cross the SRAMs' M4 supply pins and join the M6 straps above
define_pdn_grid -name sram -macro -cells $sram_names -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch [expr {$m5_pitch / 4}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The grid generator cuts every M6 and M7 strap that runs beside a routing
# blockage, so the reserved-track blockages are lifted while it runs and put
# back after; the check below holds the straps off those tracks
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set area [$obstruction getBBox]
  lappend reserved_boxes [list [$area getTechLayer] [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  odb::dbObstruction_destroy $obstruction
}

pdngen

foreach box $reserved_boxes {
  odb::dbObstruction_create $block {*}$box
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
