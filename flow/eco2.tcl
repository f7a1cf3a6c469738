# ==============================================================================
# eco2.tcl     ECO 2 nets routed with every other net held
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

# The scratch DEF holds every net of the patched layout as special wiring,
# which the router neither rips up nor moves, and only the nets to route as
# regular nets: the new nets, and for each net that gains a pin a join net
# from the new pin to a tap pin laid on the nearest segment of its wiring
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $build_dir/eco2_scratch.def

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
if {![llength $routed]} {
  error "eco2: no net to route in the scratch DEF"
}
puts "eco2: [llength $routed] nets to route: [lsort $routed]"

# ------------------------------------------------------------------------------
# Route on M2 to M4, pins reached on M1
# ------------------------------------------------------------------------------
# No new wire may reach M5 or above; a pin on M5 is reached by a V4 via
set eco2_layers M2-M4

# A marker that the router cannot clear within these iterations is left to
# the next round, which keeps it out
set eco2_iterations 20
set_routing_layers -signal $eco2_layers
global_route -congestion_report_file $build_dir/eco2_congestion.rpt -verbose
detailed_route -output_drc $build_dir/eco2_route_drc.rpt -droute_end_iter $eco2_iterations -verbose 1

# Violations here only warn: the old pins stand unconnected in this session
# and the old cuts count as another net's, so a marker between a join and its
# own net can be false. The router's check of the spliced layout against the
# start's decides.
set violations [drt::detailed_route_num_drvs]
puts "eco2: router violations $violations in the scratch session"
write_def $build_dir/eco2_routed.def
