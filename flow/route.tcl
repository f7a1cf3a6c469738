# ==============================================================================
# route.tcl     Global route, antennas, detailed route on M2 to M7
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/cts.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Reserved tracks and layers
# ------------------------------------------------------------------------------
# The floorplan's blockages on every fourth M6 and M7 track must still stand
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
    incr reserved
  }
}
if {!$reserved} {
  error "route: the reserved-track blockages are missing"
}
puts "route: $reserved reserved-track blockages kept"

set_routing_layers -signal $signal_layers -clock $clock_layers
restrict_clock_layers

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
apply_padding
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt
restrict_clock_layers

estimate_parasitics -global_routing
report_corners

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules and no diode cell, so the
# check runs and must find nothing
set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations on global routes"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1

set violations [router_violations $build_dir/route_drc_check.rpt]
set opens      [wiring_faults]
puts "route: router violations $violations, wiring faults $opens"

# The router's patches are lost in extraction, so the database goes first
check_spares route
save_stage route

# ------------------------------------------------------------------------------
# Parasitics for the reports and the ECO
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners read one
# extraction. Router faults left here are the ECO's to repair, so they only
# warn.
extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
foreach corner {ss ff} {
  write_spef $build_dir/route_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route_$corner.spef
}
report_clock_skew -clock $clock_port
report_corners
