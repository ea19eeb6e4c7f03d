# ============================================================================
# picture.tcl  routed layout picture of a level
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../scripts/platform.tcl
source $script_dir/../scripts/report.tcl

set level     [require_env LEVEL]
set level_dir [require_env LEVEL_DIR]
set image_dir [require_env IMAGE_DIR]

read_platform_lefs
if {$level eq "scu"} {
  read_lef [require_env SLICE_DIR]/abstract/scu_slice.lef
}
read_db $level_dir/final.odb

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# Signal wires on M2 to M7 over the cells; supply straps, fillers and the
# upper power layers are left out so that the routing shows.
if {$level ne "scu"} {
  save_layout_image $image_dir/${level}_route.png {-width 600} {
    {gui::set_display_controls {Nets/*} visible true}
    {gui::set_display_controls {Shape Types/*} visible true}
    {gui::set_display_controls {Nets/Power} visible false}
    {gui::set_display_controls {Nets/Ground} visible false}
    {gui::set_display_controls {Layers/M1} visible false}
    {gui::set_display_controls {Layers/M8} visible false}
    {gui::set_display_controls {Layers/M9} visible false}
    {gui::set_display_controls {Instances/Physical/*} visible false}
    {gui::set_display_controls {Misc/Scale bar} visible true}
  }
  exit
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The west strip is routed densely on every layer from M2 to M7, and at this
# scale each layer fills the strip. The layers are split into two pictures of
# three (M2 to M4, M5 to M7) to keep every layer visible. M7 is drawn in
# orange because its default pink cannot be told from M5.
set layer_colors {
  M2 #fd0000
  M3 #09dd00
  M4 #bdf351
  M5 #de2060
  M6 #1bb6d5
  M7 #ff9a1f
}
set pictures [list \
  $image_dir/scu_route.png       {M2 M3 M4} \
  $image_dir/scu_route_upper.png {M5 M6 M7}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_width  [expr {[$die dx] / double($dbu)}]

# Base view
# Labels, rulers and highlights stay in the GUI between pictures, so each
# view clears them first.
set base_view {
  {gui::clear_labels}
  {gui::clear_rulers}
  {gui::clear_highlights -1}
  {gui::set_display_controls {Nets/*} visible true}
  {gui::set_display_controls {Nets/Power} visible false}
  {gui::set_display_controls {Nets/Ground} visible false}
  {gui::set_display_controls {Layers/*} visible false}
  {gui::set_display_controls {Instances/Physical/*} visible false}
  {gui::set_display_controls {Shape Types/Routing/Segments} visible true}
  {gui::set_display_controls {Misc/Labels} visible true}
  {gui::set_display_controls {Rulers} visible true}
}

# Slices and SRAMs
# Highlight group 6 fills the slices in dark purple and group 2 the SRAMs in
# teal, away from every layer colour. An SRAM is too narrow for its name,
# which is placed east of it with an arrow and without its u_macro leaf.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [regsub {/u_macro$} [$inst getName] {}]
  if {[$master getName] eq "scu_slice"} {
    lappend base_view [list gui::highlight_inst [$inst getName] 6]
    lappend base_view [list add_label -position [list $x $y] -size 14 $name]
  } else {
    set x [expr {[$box xMax] / double($dbu) + 2.5}]
    lappend base_view [list gui::highlight_inst [$inst getName] 2]
    lappend base_view [list add_label -position [list $x $y] -anchor {left center} \
      -size 9 "\u2190 $name"]
  }
}

# Scale bar
# The GUI scale bar is not drawn into saved images, so a 50 um ruler below
# the die stands in for it.
set ruler_y [expr {$die_bottom - 5.0}]
lappend base_view [list gui::add_ruler $die_left $ruler_y [expr {$die_left + 50.0}] $ruler_y um]

# Pictures
set legend_y    [expr {$die_top + 6.0}]
set legend_step [expr {$die_width / 24.0}]
foreach {path layers} $pictures {
  set view $base_view
  set legend_x [expr {$die_left + 10.0}]
  foreach layer $layers {
    set color [dict get $layer_colors $layer]
    lappend view [list gui::set_display_controls Layers/$layer visible true]
    lappend view [list gui::set_display_controls Layers/$layer color $color]
    lappend view [list add_label -position [list $legend_x $legend_y] -anchor {left center} \
      -size 11 -color $color $layer]
    set legend_x [expr {$legend_x + $legend_step}]
  }
  save_layout_image $path {-width 720} $view
}
