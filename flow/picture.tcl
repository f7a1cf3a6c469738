# ==============================================================================
# picture.tcl     Floorplan picture of the routed block
# ==============================================================================
# Labels and display controls work only in the GUI, so this runs there
# without a display (QT_QPA_PLATFORM=offscreen). Any error ends the session,
# which would otherwise wait for input.
if {[catch {
  source [file join [file dirname [info script]] settings.tcl]

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_def $build_dir/final.def

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_width  [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]

  # ----------------------------------------------------------------------------
  # Display
  # ----------------------------------------------------------------------------
  # Supply nets and pins only. The M1/M2 rails mark the standard-cell rows,
  # the M8/M9 mesh is drawn see-through over them, and M4/M5 carry the edge
  # pins (and the SRAM straps). Signal and clock wires, cell outlines, fill
  # and the reserved-track blockages are left out.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Routing/Segments" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  set layer_colors {
    M1 "#505050ff"
    M2 "#505050ff"
    M4 "#b0f040ff"
    M5 "#ff4f9f80"
    M8 "#3399ff60"
    M9 "#3399ff60"
  }
  dict for {layer color} $layer_colors {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
  }

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------
  set roles {
    {g_data\D*0\D} "data 0"
    {g_data\D*1\D} "data 1"
    {g_data\D*2\D} "data 2"
    {g_data\D*3\D} "data 3"
    {u_tag_0}       "tag 0"
    {u_tag_1}       "tag 1"
    {u_buffer_even} "block even"
    {u_buffer_odd}  "block odd"
    {u_context_hi}  "context high"
    {u_context_lo}  "context low"
  }
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    gui::highlight_inst [$inst getName] 1

    set label [[$inst getMaster] getName]
    foreach {pattern role} $roles {
      if {[regexp $pattern [$inst getName]]} {
        set label $role
        break
      }
    }

    # One word a line, centred on the macro
    set box   [$inst getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set words [split $label]
    set line  0
    foreach word $words {
      set offset [expr {4.5 * (([llength $words] - 1) / 2.0 - $line)}]
      add_label -position [list $x [expr {$y + $offset}]] -anchor center -color black -size 10 $word
      incr line
    }
    incr macros
  }
  if {!$macros} {
    error "no macros in $build_dir/final.def"
  }

  # Spare groups, each marked by its tie-high cell
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match "spare_*_tiehigh_*" [$inst getName]]} {
      set box [$inst getBBox]
      add_label -position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -anchor center -color red -size 9 "+"
      incr spares
    }
  }

  # ----------------------------------------------------------------------------
  # Title and key
  # ----------------------------------------------------------------------------
  set margin 7.0
  add_label -position [list [expr {$die_width / 2}] [expr {$die_height + 2 * $margin}]] -anchor center \
    -color white -size 12 [format "%s  %.2f x %.2f um  (%s)" $design $die_width $die_height [file tail $build_dir]]
  add_label -position [list [expr {$die_width / 2}] [expr {-$margin}]] -anchor center -color white -size 10 \
    "yellow: SRAM macros   grey: standard-cell rows   red: spare groups"
  add_label -position [list [expr {$die_width / 2}] [expr {-1.8 * $margin}]] -anchor center -color white -size 10 \
    "blue: M8/M9 supply mesh   green/pink: M4/M5 pins"

  # ----------------------------------------------------------------------------
  # Image
  # ----------------------------------------------------------------------------
  # About 800 pixels tall, with room round the die for the edge pins
  set area [list [expr {-$margin}] [expr {-2.4 * $margin}] [expr {$die_width + $margin}] \
                 [expr {$die_height + 2.6 * $margin}]]
  set resolution [expr {([lindex $area 3] - [lindex $area 1]) / 800.0}]
  save_image -area $area -resolution $resolution $build_dir/picture.png
  puts "picture: $macros macros, $spares spare groups, $build_dir/picture.png"
} message]} {
  puts "picture: $message"
  exit 1
}
exit
