# ==============================================================================
# place.tcl     Timing-driven placement and scan stitching
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/pdn.odb
read_libraries
read_constraints
apply_padding

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Groups fixed before global placement, so that the logic places around them.
# The flip-flops stay free of dont_touch: the scan stitching, the scan_en
# tree, hold buffers on the scan links and the tree builder all reconnect
# their pins. Every later stage compares the spares with the list.
add_spares
protect_spares 0
write_spare_list

# ------------------------------------------------------------------------------
# Lane regions
# ------------------------------------------------------------------------------
# The block buffer's read data is valid for one cycle and lies on the
# parent-hit path, so each lane's block copy and extract stage stand in a box
# of their own above the block-buffer pair, the lanes side by side, lane 0 to
# the west. Other cells may share the boxes.
set buffer_top  0
set buffer_west Inf
foreach inst [$block getInsts] {
  if {[regexp {^u_block_fetch\.u_buffer_\w+\.macro$} [$inst getName]]} {
    set buffer_top  [expr {max($buffer_top, [[$inst getBBox] yMax])}]
    set buffer_west [expr {min($buffer_west, [[$inst getBBox] xMin])}]
  }
}
set core       [$block getCoreArea]
set dbu        [$block getDbUnitsPerMicron]
set lane_count 0
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_decode_lane\.(g_word|extract_fields)} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
lassign $lane_region_size region_width region_height
set region_width  [expr {round($region_width * $dbu)}]
set region_height [expr {round($region_height * $dbu)}]
set region_bottom [expr {$buffer_top + round(2 * $macro_halo * $dbu)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set region_east [expr {[$core xMax] - ($lane_count - 1 - $lane) * $region_width}]
  set region [odb::dbRegion_create $block lane_${lane}_copy]
  odb::dbBox_create $region [expr {$region_east - $region_width}] $region_bottom $region_east \
    [expr {$region_bottom + $region_height}]
  foreach inst [dict get $lane_cells $lane] {
    $region addInst $inst
  }
  puts [format "place: lane %d block copy and extract stage, %d registers, in x %.1f to %.1f, y %.1f to %.1f um" \
    $lane [llength [dict get $lane_cells $lane]] [expr {($region_east - $region_width) / double($dbu)}] \
    [expr {$region_east / double($dbu)}] [expr {$region_bottom / double($dbu)}] \
    [expr {($region_bottom + $region_height) / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# Each SRAM clock gate drives one macro clock pin of 25 fF: the gate takes the
# stronger cell and stands beside the pin, so that the gated net stays short
foreach pair [macro_gates] {
  [lindex $pair 0] swapMaster [$db findMaster $macro_gate_cell]
}
puts "place: [place_macro_gates] SRAM clock gates ($macro_gate_cell) beside their macros' clock pins"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Cells that pass a clock or a signal straight through
proc pass_input {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $inputs] == 1 && ![$master isSequential]} {
    return [lindex $inputs 0]
  }
  return NULL
}

# The port or register that drives a pin, through buffers, inverters and gates
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      return $inst
    }
    set iterm [pass_input $inst]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc clock_of {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [source_of $iterm]
    }
  }
  return ""
}

# Register-clock spares: the group nearest each clk_reg register takes its
# flip-flop onto clk_reg, so that an ECO of the register crossing finds one
# within a pitch wherever placement put that logic. The tree and the chains
# are built after this, so neither sees a change.
set register_net [[$block findBTerm $spare_register_clock] getNet]
set core_flops {}
foreach inst [spare_cells] {
  if {[[$inst getMaster] isSequential] && [[[$inst findITerm CLK] getNet] getName] ne [$register_net getName]} {
    lappend core_flops $inst
  }
}
set moved     {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
  if {[string match spare_* [$inst getName]] || [clock_of $inst] ne $spare_register_clock} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y]
  set nearest ""
  set best    Inf
  foreach spare $core_flops {
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best} {
      set best    $distance
      set nearest $spare
    }
  }
  if {$nearest ne "" && $nearest ni $moved} {
    lappend moved $nearest
  }
}
foreach inst $moved {
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $register_net
}
set register_spares [lmap inst [spare_cells] {
  if {![[$inst getMaster] isSequential]} continue
  if {[[[$inst findITerm CLK] getNet] getName] ne [$register_net getName]} continue
  $inst getLocation
}]
set farthest 0
foreach register $registers {
  lassign $register x y
  set best Inf
  foreach spare $register_spares {
    lassign $spare spare_x spare_y
    set best [expr {min($best, abs($spare_x - $x) + abs($spare_y - $y))}]
  }
  set farthest [expr {max($farthest, $best)}]
}
puts [format "place: %d spare flip-flops moved onto %s beside its registers; %d %s spares in all, the farthest of %d registers %.1f um from one" \
  [llength $moved] $spare_register_clock [llength $register_spares] $spare_register_clock [llength $registers] \
  [expr {$farthest / double($dbu)}]]
write_spare_list

# Scan flip-flops by clock port
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  dict lappend scan_flops [clock_of $inst] $inst
}

# A synchronizer's first stage samples a register of the other clock; a chain
# must not end on it
proc first_stage {inst clock} {
  # Registers within a few gates of D: a synchronizer with a synchronous
  # reset has a gate between its first stage and the foreign register
  set todo [list [list [$inst findITerm D] 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item iterm depth
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set driver [$candidate getInst]
      set master [$driver getMaster]
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        if {[clock_of $driver] ne $clock} { return 1 }
        continue
      }
      if {$depth >= 4} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend todo [list $input [expr {$depth + 1}]] }
      }
    }
  }
  return 0
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Vertical strips of equal count, each walked upward from its south end
proc split_chains {flops count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
  set size [expr {double([llength $by_x]) / $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {round($chain * $size)}]
    set last  [expr {round(($chain + 1) * $size) - 1}]
    set strip [lmap pair [lrange $by_x $first $last] { lindex $pair 0 }]
    set strip [lsort -integer -index 1 [lmap inst $strip { list $inst [lindex [location $inst] 1] }]]
    lappend chains [lmap pair $strip { lindex $pair 0 }]
  }
  return $chains
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain index clock} {
  # Move a synchronizer's first stage off the end of the chain
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last] $clock]} {
    set chain [linsert [lreplace $chain $last $last] 0 [lindex $chain $last]]
  }
  if {[first_stage [lindex $chain end] $clock]} {
    error "scan: chain $index ends on a synchronizer's first stage"
  }

  # Scan input port to the first flip-flop
  set scan_in [$::block findBTerm "scan_in\[$index\]"]
  set in_net  [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $::block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  [[lindex $chain 0] findITerm SI] connect $in_net

  # QN to SI along the chain
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set net [net_of [$previous findITerm QN] "scan_link_${index}_$position"]
    [[lindex $chain $position] findITerm SI] connect $net
  }

  # The last QN drives the scan output through a buffer, in place of its tie
  set scan_out [$::block findBTerm "scan_out\[$index\]"]
  set out_net  [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[llength [lmap other [$tie getITerms] { expr {[$other getNet] eq "NULL" ? [continue] : $other} }]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set tail   [lindex $chain end]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [net_of [$tail findITerm QN] "scan_tail_$index"]
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[location $tail]
  $buffer setPlacementStatus PLACED

  puts [format "scan: chain %2d on %-8s %5d flip-flops" $index $clock [llength $chain]]
}

set core_flops [dict get $scan_flops clk_core]
set reg_flops  [dict get $scan_flops clk_reg]
if {[dict size $scan_flops] != 2} {
  error "scan: flip-flops on clocks [dict keys $scan_flops], expected clk_core and clk_reg"
}

set index 0
foreach chain [split_chains $core_flops $core_chains] {
  stitch $chain $index clk_core
  incr index
}
foreach chain [split_chains $reg_flops $reg_chains] {
  stitch $chain $index clk_reg
  incr index
}

# ------------------------------------------------------------------------------
# Checks after global placement
# ------------------------------------------------------------------------------
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $build_dir/place_check_setup.txt
if {[file size $build_dir/place_check_setup.txt] > 0} {
  error "place: check_setup reports problems, see place_check_setup.txt"
}

# An input that drives something must reach a timed path. Inputs that the
# logic never reads (unused write-data bits) drive nothing and are skipped.
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set bounded [llength [find_timing_paths -from $port -unconstrained]]
  if {!$bounded} {
    error "place: input [get_name $port] reaches no timed path"
  }
}

# ------------------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------------------
# scan_en reaches every scan flip-flop: a fan-out limit gives it a buffer tree
set_max_fanout $scan_en_fanout [current_design]

# A buffer at every port, so that no port drives or loads logic directly:
# sign-off of the first routed layout found five inputs without one
buffer_ports -inputs -outputs

# The port buffers stay: each port's net keeps its buffer as its only load or
# driver, and the buffer stays. In one layout a later repair removed the
# buffer of rst_core_n and hung a rebuilt gate on the port.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk_core clk_reg}} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  incr kept
}
puts "place: $kept port nets and their buffers kept as they are"
repair_design

# Setup repair before the tree, with the clock ideal: the floating-point
# stages sit close to the period and resizing recovers most of it
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns

# Enable paths of the SRAM clock gates, with the gates' early clocks of the
# constraints, and the worst path into each macro's clock domain
puts "place: SRAM clock gate enables, worst setup slack"
foreach pair [macro_gates] {
  set gate [lindex $pair 0]
  set path [find_timing_paths -to [get_pins "[$gate getName]/ENA"] -path_delay max]
  puts [format "  %-48s %8.1f ps" [$gate getName] [get_property $path slack]]
}
puts "scan_en fan-out: [llength [[[$block findBTerm scan_en] getNet] getITerms]]"

check_spares place
save_stage place

# Netlist for the equivalence check against the RTL
write_verilog $build_dir/place.v
