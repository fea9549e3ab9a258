# Picture of the area that the channel enable ECO changed, its cells highlighted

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

# The window holds the added cells between the 5th and 95th percentile of
# their places. The few that sit by the test logic at the south end, which
# they read, stay out of it.
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if {[regexp {^(eco_channel_enable|clkbuf_eco_channel_enable|u_config_decoder\.channel_|u_steering\.disabled_q)} [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "eco picture: no added cell in $::env(PICTURE_DEF)"
}
set xs [lsort -integer [lmap inst $added {[$inst getBBox] xMin}]]
set ys [lsort -integer [lmap inst $added {[$inst getBBox] yMin}]]
set low [expr {[llength $added] / 20}]
set high [expr {[llength $added] - 1 - [llength $added] / 20}]
set x0 [lindex $xs $low]
set x1 [lindex $xs $high]
set y0 [lindex $ys $low]
set y1 [lindex $ys $high]
set margin [ord::microns_to_dbu 20]
set ::picture_area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]
puts "eco picture: [llength $added] added cells in [join $::picture_area { }] um"
set ::added_names [lmap inst $added {$inst getName}]

set view {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::added_names {
    gui::highlight_inst $name 0
  }
  set width [expr {[lindex $::picture_area 2] - [lindex $::picture_area 0]}]
  save_image -area $::picture_area -resolution [expr {$width / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
}
gui::show $view false
