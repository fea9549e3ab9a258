# Layout picture of a stage's DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [concat [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] $::env(PICTURE_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn once the viewer is up, without a window.
set view {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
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
