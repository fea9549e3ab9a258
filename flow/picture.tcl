# Layout picture of a stage's DEF

source [file join [file dirname [info script]] views.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $::env(PICTURE_MASTERS) {
  read_lef [macro_view $master lef]
}
foreach lef $::env(PICTURE_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn once the viewer is up, without a window.
set view {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
}
gui::show $view false
