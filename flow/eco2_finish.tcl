# ==============================================================================
# eco2_finish.tcl     ECO 2 database, netlist and SPEF from its DEF
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

# The spliced DEF keeps the start's fill and supplies, so nothing is placed
# or connected here
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $build_dir/eco2_pins.def
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer

set violations [router_violations $build_dir/final_drc.rpt]
puts "eco finish: router violations $violations"

save_stage final
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# One extraction for both corners, as in the flow's finish stage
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
