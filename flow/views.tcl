# ==============================================================================
# views.tcl     LEF abstract, SDC and one corner's timing model
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

set view      $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The reserved-track blockages keep the block's own nets off the GPU's M6
# and M7 tracks; the top routes on those tracks, so the abstract leaves them
# open. Shapes are written unbloated, since bloating would close them too.
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $views_dir/$design.lef
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# One mode a session, since a second read_sdc would keep the first mode's
# exceptions
if {$view in {func shift}} {
  read_libraries
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/$view.sdc
  write_sdc $views_dir/${design}_$view.sdc
  exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top
switch $view {
  ss      { set libraries $slow_libs }
  ff      { set libraries [concat $fast_libs [lmap name $sram_names { string cat $lib_dir/$name.lib }]] }
  default { error "views: unknown view $view" }
}
foreach lib $libraries {
  read_liberty $lib
}

# The driving cell on the clock port would be counted into every arc, so the
# model is written from a copy of the constraints without set_driving_cell
set source [open $project_dir/constraints/func.sdc]
set model_sdc $views_dir/func_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build_dir/final_$view.spef

report_clock_skew -clock $clock_port
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
