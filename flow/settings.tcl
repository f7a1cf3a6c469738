# ==============================================================================
# settings.tcl     Layout settings by stage
# ==============================================================================

set design        temuco_dmm
set build_dir     $::env(BUILD_DIR)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set flow_dir      [file dirname [file normalize [info script]]]
set project_dir   [file dirname $flow_dir]

source $project_dir/tools/layout_hooks.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_names  {fakeram_256x64 fakeram7_256x34 fakeram7_64x256}
set sram_lefs   [lmap name $sram_names { string cat $platform_dir/lef/$name.lef }]

set lib_dir     $platform_dir/lib/NLDM
set slow_libs   [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach name $sram_names {
  lappend slow_libs $lib_dir/$name.lib
}

# Weak cells crowd the pins; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

set func_sdc    $project_dir/constraints/func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set utilization     0.56
# Outline fixed at RTL freeze, from the synthesized area of the frozen RTL:
# 19,112.7 um2 of cells and 7,421.4 um2 of macros at 56%
set frozen_outline  {177.714 266.490}
set aspect_ratio    1.5
set site_name       asap7sc7p5t
# Empty rows at the north and south edges of the die
set row_inset       1

# Macro rows: facing pairs across a pin channel. The rows stand 20 rows in from
# the north and south edges: flush with the edge, the edge pins had no room to
# escape and the router left about 100 faults there (runs, record 03)
set pair_channel      8.0
set pair_gap_min      2.0
set macro_halo        2.0
set macro_edge_margin 5.4

# Every fourth track of the kit's grid, from track 0 at the die origin
set reserved_layers {M6 M7}
set reserved_every  4

set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# Pin-access padding, in sites
set padding_sites        1
set padding_signal_pins  5

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Hit pins on M4 only: M6 edge pins drew pin-access faults (runs, record 03)
set hit_layers      {M4}
# North and south pins keep this far from the corners, and this far from an
# M5 strap's edge
set pin_edge_margin     2.0
set pin_strap_clearance 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M5-M6
set leaf_layers     M2-M4
# The global router does not count the reserved-track blockages (no derating
# of M6 and M7 in its resource table), so their quarter is taken off here
set adjustments     {M6 0.25 M7 0.25}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width      0.018
# M5 straps of the next legal width and an M8/M9 mesh at half the first
# pitch: the first sign-off read 5.3% of static drop on VDD (record 05)
set m5_width        0.216
set m5_pitch        10.80
# M6 and M7 straps are bundles of three minimum-width wires on the free tracks
# between two reserved tracks; the pitch is from one bundle of a net to the
# next, the other net's bundle lying midway. A bundle of 0.096 um of metal in
# place of one 0.160 um strap asks M6 at half the 1.0 pitch (specification,
# power grid). The phase is the reserved period below a net's first bundle.
set bundle_pitch    {M6 5.12 M7 5.12}
set bundle_phase    5
# Cut pitch of V5 and V7 along a strap: 45 nm of spacing for 32 nm cuts
set bundle_cut_pitch 0.078
set mesh_width      1.600
set mesh_pitch      10.80
set mesh_rc         {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set core_chains     16
set reg_chains      1
set scan_swap       {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                     DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                     DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_out_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density   0.70
# Box of each lane's block copy and extract stage, width and height in um,
# above the block-buffer pair
set lane_region_size {36.0 18.0}
set scan_en_fanout  24
# Margin for the clock tree and routing, which the placed estimate leaves out
set place_setup_margin 20

# Spare groups: the largest Manhattan distance, in um, from a placeable point
# to the centre of its group's lattice cell (specification, section on spare
# cells)
set spare_pitch     16.0
# Two rows a group, each a list of kind and cell; the flip-flop is the scan
# stage's own kind
set spare_rows [list \
  [list flop [lindex $scan_swap 1] tielow TIELOx1_ASAP7_75t_L inverter INVx1_ASAP7_75t_L \
        buffer BUFx2_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L] \
  [list aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L tiehigh TIEHIx1_ASAP7_75t_L \
        inverter INVx1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L]]
# Kinds whose inputs the tie-high cell holds; the tie-low cell holds the rest
set spare_high_kinds {nand aoi}
# Register pins: their strip's groups hold a flip-flop on the register clock
set spare_register_pins  reg_*
set spare_register_clock clk_reg
set spare_list_file      spares.txt

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
set fast_libs   [list $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
                    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
                    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
set rc_rules    $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_port        clk_core
set clock_rc_layer    M5
set clock_max_skew    30
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# SRAM clock gates: the cell that drives a macro's clock pin (25 fF), and the
# planned offset of the macro clock pins from the registers' mean arrival, in
# ps, with the window the tree stage keeps them in (specification, section on
# the clock tree). The constraints hold the same offset, and the gate's delay
# at SS, for the stages before the tree.
set macro_gate_cell     ICGx4_ASAP7_75t_L
set macro_clock_offset  10
set macro_clock_window  4

# How a gate joins the tree: directly on a clock net whose driver stands
# within the near reach, or through a branch buffer of its own beside a
# driver within the far reach; the first estimates at SS of the gate's delay
# (for each gate cell, against the placement cell) and of each branch
# buffer's delay and delay per um of branch, which rank the joins before each
# is timed; and the number of joins tried for each gate
set macro_gate_near     25
set macro_gate_reach    100
set macro_gate_delay    62
set macro_gate_cells    [dict create ICGx3_ASAP7_75t_L 8 ICGx4_ASAP7_75t_L 0 ICGx6p67DC_ASAP7_75t_L -8]
set macro_branch_delays [dict create BUFx4_ASAP7_75t_L {30 0.40} BUFx8_ASAP7_75t_L {22 0.34} \
                           BUFx12f_ASAP7_75t_L {18 0.25}]
set macro_gate_tries    12

# Repair margins in ps, for the step from estimated to extracted wires
set setup_margin      10
set hold_margin       10
# The routed database's hold, in the flow's view, below which the ECO stage
# repairs hold on the routed parasitics: a top's flat timing and the timing
# models can read the block's hold a few ps worse than the block alone
# (integration notes, section 8.3), so the block keeps some of its own
set eco_hold_floor    8
# Slew repair aims this many percent under the limit: sign-off's extraction
# read a hold buffer of layout 20 E at 330.5 ps against 320, where the flow's
# read it under the limit
set slew_margin       8

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# Each threshold's rows take their own fillers
set filler_cells    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------
proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Slow corner for setup, fast corner for hold. The SRAM views are typical
# only, and a second read of a library under the same name draws STA-1140,
# so the fast corner reads a run-time copy under another name.
proc read_corners {} {
  define_corners ss ff
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner ff $lib
  }

  file mkdir $::build_dir/libraries
  foreach name $::sram_names {
    set source [open $::lib_dir/$name.lib]
    set text   [read $source]
    close $source
    if {![regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library(${name}_ff)" text]} {
      error "read_corners: no library $name in $::lib_dir/$name.lib"
    }
    set copy   $::build_dir/libraries/${name}_ff.lib
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    read_liberty -corner ff $copy
  }
}

proc read_constraints {} {
  # Test controls stay free so that shift paths are repaired too
  set ::test_controls_free 1
  read_sdc $::func_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    clear_planned_latencies
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Scan flops, clock gates and cells of five or more signal pins
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
      }
      set scan_flop  [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
      set clock_gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {$scan_flop || $clock_gate || $signal_pins >= $::padding_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  puts "padding: [llength $masters] masters, $::padding_sites site each side"
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Nets of a clock from its port: leaf nets reach a register or macro clock
# pin, trunk nets reach only buffers and clock gates
proc clock_network {port} {
  set block  [ord::get_db_block]
  set todo   [list [list [[$block findBTerm $port] getNet] 0]]
  set seen   [dict create]
  set result [dict create trunk {} leaf {} free_leaf {} free_trunk {} macro_pins {}]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net gated
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1

    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        lappend todo [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[$master isBlock]} {
        dict lappend result macro_pins $iterm
        incr sinks
      } elseif {[$master isSequential]} {
        incr sinks
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend todo [list [$output getNet] $gated]
          }
        }
      }
    }

    if {$sinks} {
      dict lappend result leaf $net
      if {!$gated} {
        dict lappend result free_leaf $net
      }
    } else {
      dict lappend result trunk $net
      if {!$gated} {
        dict lappend result free_trunk $net
      }
    }
  }
  return $result
}

# Trunks of every clock on M5 and M6, its leaf nets on M2 to M4, each tree
# traced from the port of one of the constraints' clocks
proc restrict_clock_layers {} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {[$block findBTerm $port] eq "NULL"} {
        error "restrict_clock_layers: clock [get_name $clock] starts at $port, not at a port"
      }
      set network [clock_network $port]
      route_nets_on_layers $::clock_layers [dict get $network trunk]
      route_nets_on_layers $::leaf_layers  [dict get $network leaf]
      puts [format "clock layers: %s, %d trunk nets on %s, %d leaf nets on %s" $port \
        [llength [dict get $network trunk]] $::clock_layers [llength [dict get $network leaf]] $::leaf_layers]
    }
  }
}

proc report_corners {} {
  foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
  }
  report_tns -max
  report_tns -min
}

# Worst slack in ps, the unit of the constraints
proc worst_slack {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}

# Markers of the router's own checker, counted from its report
proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
  }
  return $count
}

# SRAM clock gates: each clock gate whose gated net reaches a macro's clock
# pin, as a list of {gate macro_clock_pin}
proc macro_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    foreach iterm [[$gclk getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend gates [list $inst $iterm]
      }
    }
  }
  return $gates
}

# Each SRAM clock gate beside its macro's clock pin, just outside the halo,
# for the detailed placement to legalize
proc place_macro_gates {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach pair [macro_gates] {
    lassign $pair gate pin
    set macro [$pin getInst]
    set box   [$macro getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clearance [expr {round(($::macro_halo + 0.5) * $dbu)}]
    set width [[$gate getMaster] getWidth]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set gate_x [expr {[$box xMin] - $clearance - $width}]
    } else {
      set gate_x [expr {[$box xMax] + $clearance}]
    }
    set core [$block getCoreArea]
    set gate_x [expr {max([$core xMin], min($gate_x, [$core xMax] - $width))}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    incr count
  }
  return $count
}

# The constraints give the SRAM clock pins and their gates planned latencies
# while the clock is ideal; once the tree is built they must go, since a
# latency on a pin overrides the tree's arrival there
proc clear_planned_latencies {} {
  unset_clock_latency [get_pins *.macro/clk]
  unset_clock_latency [get_pins *.u_gate.cell_gate/CLK]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Placeable regions: rows of one extent on consecutive sites, merged into
# rectangles {x1 y1 x2 y2} in database units
proc spare_regions {} {
  set extents [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend extents [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set regions {}
  dict for {extent spans} $extents {
    lassign $extent x1 x2
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] y1 y2
    foreach span [lrange $spans 1 end] {
      if {[lindex $span 0] == $y2} {
        set y2 [lindex $span 1]
      } else {
        lappend regions [list $x1 $y1 $x2 $y2]
        lassign $span y1 y2
      }
    }
    lappend regions [list $x1 $y1 $x2 $y2]
  }
  return $regions
}

# Fewest lattice cells whose half perimeter is at most the pitch: every point
# of the region is then within one pitch of its cell's centre
proc spare_lattice {region} {
  lassign $region x1 y1 x2 y2
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {($x2 - $x1) / double($dbu)}]
  set height [expr {($y2 - $y1) / double($dbu)}]
  set best {}
  for {set columns 1} {$width / $columns >= 0.5 || $columns == 1} {incr columns} {
    set left [expr {2 * $::spare_pitch - $width / $columns}]
    if {$left <= 0} continue
    set rows [expr {max(1, int(ceil($height / $left - 1e-9)))}]
    if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
    if {$rows == 1} break
  }
  lassign $best columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / double($columns))}] \
                           [expr {round($y1 + ($row + 0.5) * ($y2 - $y1) / double($rows))}]]
    }
  }
  return $points
}

# Register pins on the south edge, in clusters no more than a pitch apart:
# one point for each cluster, at its centre in the region above its pins
proc spare_register_points {regions} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set pins  {}
  foreach bterm [$block getBTerms] {
    if {![string match $::spare_register_pins [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] <= [$core yMin]} {
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set pins [lsort -integer $pins]
  set clusters {}
  set cluster [list [lindex $pins 0]]
  foreach x [lrange $pins 1 end] {
    if {$x - [lindex $cluster end] > $::spare_pitch * $dbu} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $x
  }
  lappend clusters $cluster

  set points {}
  foreach cluster $clusters {
    set x [expr {([lindex $cluster 0] + [lindex $cluster end]) / 2}]
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      if {$y1 == [$core yMin] && $x >= $x1 && $x <= $x2} {
        lappend points [list $x [expr {($y1 + $y2) / 2}] $region]
      }
    }
  }
  return $points
}

# Starts of a row's cells from the cursor on, each at the first x that
# overlaps no fixed cell, padding included, or {} where the row ends first
proc spare_row_starts {row_y cursor spans limit} {
  set occupied [dict get $::spare_occupied $row_y]
  set starts {}
  foreach span $spans {
    set x $cursor
    set moved 1
    while {$moved} {
      set moved 0
      foreach other $occupied {
        lassign $other low high
        if {$x < $high && $x + $span > $low} {
          set x $high
          set moved 1
        }
      }
    }
    if {$x + $span > $limit} {
      return {}
    }
    lappend starts $x
    lappend occupied [list $x [expr {$x + $span}]]
    set cursor [expr {$x + $span}]
  }
  return $starts
}

# Occupied spans of each row: the fixed cells (taps) as they are
proc spare_occupancy {} {
  set ::spare_occupied [dict create]
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    dict set ::spare_occupied [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $::spare_occupied [$box yMin]]} {
      dict lappend ::spare_occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# One group of two rows centred on a point of a region, placed FIXED; inputs
# on the group's ties, the flip-flop's clock on the clock's root net and its
# scan enable on scan_en. Outputs stay open; the scan stitching joins SI and QN.
proc add_spare_group {index point region clock} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign $point x y
  lassign $region x1 y1 x2 y2
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set padded     [padded_masters]
  set pad        [expr {$::padding_sites * $site_width}]

  set first_y [expr {$y1 + (($y - $y1) / $row_height) * $row_height}]
  set second_y [expr {$first_y + $row_height < $y2 ? $first_y + $row_height : $first_y - $row_height}]
  if {$second_y < $y1} {
    error "spares: region at [expr {$y1 / 1000.0}] um is one row tall"
  }

  set prefix [format "spare_%03d" $index]
  set high   [odb::dbNet_create $block ${prefix}_high]
  set low    [odb::dbNet_create $block ${prefix}_low]
  set numbers [dict create]
  set cells  {}
  foreach row_y [list $first_y $second_y] cells_of_row $::spare_rows {
    set orient [[lindex [lmap row [$block getRows] { expr {[[$row getBBox] yMin] == $row_y ? $row : [continue]} }] 0] getOrient]
    set spans {}
    foreach {kind master_name} $cells_of_row {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      lappend spans [expr {[$master getWidth] + ($master_name in $padded ? 2 * $pad : 0)}]
    }
    set width [tcl::mathop::+ {*}$spans]

    # Centred on the point where the row has room, else moved west a site
    # at a time past the taps in the way
    set cursor [expr {max($x1, min($x - $width / 2, $x2 - $width))}]
    set cursor [expr {$x1 + (($cursor - $x1) / $site_width) * $site_width}]
    set starts [spare_row_starts $row_y $cursor $spans $x2]
    while {![llength $starts] && $cursor > $x1} {
      set cursor [expr {$cursor - $site_width}]
      set starts [spare_row_starts $row_y $cursor $spans $x2]
    }
    if {![llength $starts]} {
      error "spares: no room for group $index at row [expr {$row_y / 1000.0}] um"
    }

    foreach {kind master_name} $cells_of_row start $starts span $spans {
      set master [$db findMaster $master_name]
      set margin [expr {$master_name in $padded ? $pad : 0}]
      dict lappend ::spare_occupied $row_y [list $start [expr {$start + $span}]]

      dict incr numbers $kind
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[dict get $numbers $kind]"]
      $inst setOrient $orient
      $inst setLocation [expr {$start + $margin}] $row_y
      $inst setPlacementStatus FIRM
      lappend cells [list $kind $inst]
    }
  }

  foreach item $cells {
    lassign $item kind inst
    switch $kind {
      tiehigh { [$inst findITerm H] connect $high }
      tielow  { [$inst findITerm L] connect $low }
      flop {
        [$inst findITerm D]   connect $low
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE]  connect [[$block findBTerm scan_en] getNet]
      }
      default {
        set tie [expr {$kind in $::spare_high_kinds ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie }
        }
      }
    }
  }
  return [lmap item $cells { lindex $item 1 }]
}

# Groups over every placeable region, and one at each cluster of register
# pins with its flip-flop on the register clock
proc add_spares {} {
  spare_occupancy
  set regions [spare_regions]
  set groups  {}
  foreach point [spare_register_points $regions] {
    lappend groups [list [lrange $point 0 1] [lindex $point 2] $::spare_register_clock]
  }
  foreach region $regions {
    foreach point [spare_lattice $region] {
      lappend groups [list $point $region $::clock_port]
    }
  }
  set index 0
  set cells {}
  foreach group $groups {
    lappend cells {*}[add_spare_group $index {*}$group]
    incr index
  }
  puts "spares: $index groups, [llength $cells] cells over [llength $regions] regions"
  return $cells
}

# Spare cells by name; logic spares and their ties keep dont_touch, which
# the tree builder refuses on a flip-flop whose clock it reconnects
proc spare_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
  }
}

proc protect_spares {flops} {
  foreach inst [spare_cells] {
    if {[[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $flops
    } else {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# The list written at placement, then each later stage compared with it:
# every spare present, of its cell, in its place, its data inputs where they
# were (clock, scan enable and scan input follow the tree and repairs)
proc spare_state {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      lappend inputs [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
  }
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [join $inputs ,]
}

proc write_spare_list {} {
  set file [open $::build_dir/$::spare_list_file w]
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [spare_cells]] {
    puts $file [spare_state $inst]
  }
  close $file
}

proc check_spares {stage} {
  set file [open $::build_dir/$::spare_list_file]
  set expected [split [string trim [read $file]] "\n"]
  close $file
  set block  [ord::get_db_block]
  set faults {}
  foreach line $expected {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      lappend faults "[lindex $line 0] missing"
    } elseif {[spare_state $inst] ne $line} {
      lappend faults "[lindex $line 0] changed: [spare_state $inst]"
    }
  }
  if {[llength [spare_cells]] != [llength $expected]} {
    lappend faults "[llength [spare_cells]] spare cells, [llength $expected] listed"
  }
  if {[llength $faults]} {
    error "$stage: [llength $faults] spare faults, first [lindex $faults 0]"
  }
  puts "$stage: [llength $expected] spare cells present, unresized, unmoved, inputs tied"
}
