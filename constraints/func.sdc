# ==============================================================================
# func.sdc     Functional mode constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_core -period 943  [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree, with ideal clocks: the SRAM clock pins at their planned
  # offset of 10 ps after the registers, and each SRAM's clock gate a gate's
  # delay (62 ps at SS) ahead of its macro, as the tree will deliver them, so
  # that the gates' enable paths are judged where the gate's delay exists
  set_clock_latency  10 [get_pins *.macro/clk]
  set_clock_latency -52 [get_pins *.u_gate.cell_gate/CLK]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The layout flow sets test_controls_free, so that one file also repairs the
# shift paths. Sign-off reads this file without it.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views are typical only: 10% both ways
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set reg_arrival  [at_mean_arrival clk_reg]

# ------------------------------------------------------------------------------
# clk_core: hit request, west
# ------------------------------------------------------------------------------
set hit_inputs  [get_ports {hit_valid hit_data[*]}]
set hit_outputs [get_ports hit_ready]

set_input_delay  {*}$core_arrival -max 420 $hit_inputs
set_input_delay  {*}$core_arrival -min 0   $hit_inputs
set_output_delay {*}$core_arrival -max 420 $hit_outputs
set_output_delay {*}$core_arrival -min 0   $hit_outputs

# ------------------------------------------------------------------------------
# clk_core: micro-triangle output, east
# ------------------------------------------------------------------------------
set tri_inputs  [get_ports tri_ready]
set tri_outputs [get_ports {tri_valid tri_data[*]}]

set_input_delay  {*}$core_arrival -max 380 $tri_inputs
set_input_delay  {*}$core_arrival -min 0   $tri_inputs
set_output_delay {*}$core_arrival -max 380 $tri_outputs
set_output_delay {*}$core_arrival -min 0   $tri_outputs

# ------------------------------------------------------------------------------
# clk_core: L1 request and response, north
# ------------------------------------------------------------------------------
set l1_inputs  [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data[*]}]
set l1_outputs [get_ports {l1_req_valid l1_req_data[*] l1_rsp_ready}]

set_input_delay  {*}$core_arrival -max 500 $l1_inputs
set_input_delay  {*}$core_arrival -min 0   $l1_inputs
set_output_delay {*}$core_arrival -max 500 $l1_outputs
set_output_delay {*}$core_arrival -min 0   $l1_outputs

# ------------------------------------------------------------------------------
# clk_core: scan and test controls, south
# ------------------------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_arrival -max 420 $test_inputs
set_input_delay  {*}$core_arrival -min 0   $test_inputs

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_arrival -max 420 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0   $core_scan_inputs
set_output_delay {*}$core_arrival -max 420 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0   $core_scan_outputs

# ------------------------------------------------------------------------------
# clk_reg: register port and its scan chain, south
# ------------------------------------------------------------------------------
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]

set_input_delay  {*}$reg_arrival -max 1600 $reg_inputs
set_input_delay  {*}$reg_arrival -min 0    $reg_inputs
set_output_delay {*}$reg_arrival -max 1600 $reg_outputs
set_output_delay {*}$reg_arrival -min 0    $reg_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Resets are asserted asynchronously and released through reset_sync, so they
# carry no clock: one clk_core period bounds them
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# Asynchronous assertion has no hold requirement
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------
# Handshake crossings hold their data stable until the toggle is seen through
# sync_2ff, so each path is bounded to one clk_core period
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Asynchronous clocks: no hold relation across the crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
