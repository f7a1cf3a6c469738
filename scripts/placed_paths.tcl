# ==============================================================================
# placed_paths.tcl     Block-buffer and probe paths into each lane
# ==============================================================================

proc fail {message} {
  puts "placed paths: FAIL, $message"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_def $::env(PATHS_DEF)
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} message]} {
  fail "cannot read the design: $message"
}

# Worst setup path from each group of startpoints into each lane's registers,
# at SS with the constraints' derates and uncertainty, wires estimated from
# the placement
set sources [dict create \
  "block buffer" [get_cells {u_block_fetch.u_buffer_even.macro u_block_fetch.u_buffer_odd.macro}] \
  "probe result" [get_cells -quiet {u_ancestor_cache.probe_* u_ancestor_cache.compare_*}]]

# Lane registers by name; the netlist is flat, so only registers keep the
# lane in their names
set lane_cells [dict create]
foreach cell [get_cells -quiet g_lane*] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_decode_lane\.} [get_full_name $cell] -> lane]} {
    dict lappend lane_cells $lane $cell
  }
}
set lanes [lsort -integer [dict keys $lane_cells]]
if {![llength $lanes]} {
  fail "no lane cells"
}

set missing 0
dict for {name cells} $sources {
  if {![llength $cells]} {
    fail "no $name cells"
  }
  foreach lane $lanes {
    set targets [dict get $lane_cells $lane]
    set paths [find_timing_paths -from $cells -to $targets -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      puts [format "  %-14s -> lane %d  no path" $name $lane]
      incr missing
      continue
    }
    set path [lindex $paths 0]
    puts [format "  %-14s -> lane %d  slack %7.1f ps, %s -> %s" $name $lane \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# Worst endpoints of the whole block
puts "  worst endpoints:"
foreach path [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1 -path_group clk_core -sort_by_slack] {
  puts [format "    %7.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$missing} {
  fail "$missing source and lane pairs without a path"
}
puts "placed paths: PASS, reported"
