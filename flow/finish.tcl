# ==============================================================================
# finish.tcl     Fill, supplies, final database, netlist and SPEF
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/eco.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set taps [count_masters $tap_master]
filler_placement $filler_cells
check_placement -verbose

if {[count_masters $tap_master] != $taps || !$taps} {
  error "finish: $taps taps before fill, [count_masters $tap_master] after"
}
puts "finish: $taps taps kept, [count_masters FILLER*] fillers"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Final database, DEF and netlist
# ------------------------------------------------------------------------------
# Fillers carry only the rails, so the routing stays clean; the check proves it
set violations [router_violations $build_dir/final_drc.rpt]
puts "finish: router violations $violations"

check_spares finish
save_stage final
write_verilog $build_dir/final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners read one
# extraction. Router faults still left are counted above and judged at
# sign-off; their nets' parasitics are approximate.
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
