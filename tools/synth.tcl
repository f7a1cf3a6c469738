# ==============================================================================
# synth.tcl     Slow-corner synthesis of temuco_dmm
# ==============================================================================
# Words: top, netlist, constraints, report folder, threads, then the RTL files.

lassign $argv top netlist sdc report_dir threads
set rtl_files [lrange $argv 5 end]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries, SS corner
# ------------------------------------------------------------------------------
# Flip-flops and clock gates come from the LVT library alone, logic from all
# three thresholds. The first file sets the time unit (ps), so macros go last.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin; weak cells crowd the pins; scan flops come later
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# SLVT only where timing needs it: its leakage counts as extra area
set_layout_estimate -figures {leak_price 0.3}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and polarity so that sign-off and the equivalence
# check can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Read, constrain, build
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
link_design $top

# Test controls stay free, as in the layout flow
set test_controls_free 1
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also where their enable looks constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The clock is near the reach of the floating-point stages: build for speed
# so that no stage is relaxed to the reach of the worst one. High effort also
# builds at medium and keeps the better: on the release 1.3 RTL its estimate
# of the worst path is -102 ps against -162 ps at medium, for 2.0% more cell
# area (layout 13 J against 13 I)
# The inner stages guide the equivalence check of the placed netlist
synthesize -effort high -goal speed -stages $report_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
file mkdir $report_dir
write_netlist -flat $netlist

report_results               > $report_dir/synth_results.txt
report_cell_usage            > $report_dir/synth_cells.txt
report_design_area           > $report_dir/synth_area.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_wns
report_tns
report_design_area
