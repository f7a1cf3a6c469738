# ==============================================================================
# picture.tcl     Layout picture from the final DEF
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# The supply mesh would hide the cells and the signal routing
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$design.png
