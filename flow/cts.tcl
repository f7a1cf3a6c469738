# ==============================================================================
# cts.tcl     Clock tree, SRAM clocks, two-corner timing repair
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/place.odb
read_corners
read_constraints
apply_padding

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, and hold repair then pays for it. The SRAM clock pins leave
# the clock while the tree is built and join the register tree after.
set sram_pins {}
foreach iterm [dict get [clock_network $clock_port] macro_pins] {
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off $clock_port"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The platform estimates clock wires at about 51 ohm/um; the trunks run on
# M5, which has 19
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, a copy of the nearest ungated leaf
# buffer and fed from the same trunk net, so that it sits at register depth.
# Hung on a distant leaf net instead, the SRAMs of the north row came 130 ps
# after the registers.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_buffers {}
foreach net [dict get [clock_network $clock_port] free_leaf] {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend leaf_buffers [list [$iterm getInst] {*}[centre [[$iterm getInst] getBBox]]]
    }
  }
}
if {![llength $leaf_buffers]} {
  error "cts: no ungated leaf buffer on $clock_port"
}

set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_pins {
  lassign [centre [$iterm getBBox]] x y
  set nearest  ""
  set distance Inf
  foreach leaf $leaf_buffers {
    lassign $leaf inst leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set nearest  $inst
      set distance $length
    }
  }

  set trunk_net ""
  foreach input [$nearest getITerms] {
    if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
      set trunk_net [$input getNet]
    }
  }

  set index  [lsearch -exact $sram_pins $iterm]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clock_sram_buffer_$index"]
  set net    [odb::dbNet_create $block "clock_sram_$index"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    switch [$pin getIoType] {
      INPUT  { $pin connect $trunk_net }
      OUTPUT { $pin connect $net }
    }
  }
  $iterm connect $net

  # Beside the pin, inside the core; legalized below
  set box [[$iterm getInst] getBBox]
  set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
  set width     [[$buffer getMaster] getWidth]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $clearance - $width}]
  } else {
    set buffer_x [expr {[$box xMax] + $clearance}]
  }
  set buffer_x [expr {max(0, min($buffer_x, [[$block getDieArea] xMax] - $width))}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a leaf buffer copied from %s, %.1f um away" [[$iterm getInst] getName] \
    [$nearest getName] [expr {$distance / double($dbu)}]]
}
detailed_placement

restrict_clock_layers

# ------------------------------------------------------------------------------
# Timing repair at SS and FF
# ------------------------------------------------------------------------------
# Port delays follow the tree once it is built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

report_clock_skew -clock $clock_port
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------
apply_padding
detailed_placement
check_placement -verbose
restrict_clock_layers

estimate_parasitics -placement
report_clock_skew -clock $clock_port
report_corners
report_design_area

save_stage cts
