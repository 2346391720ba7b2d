# Picture of a placed database without its supply nets, as:
#   PICTURE_DB=X.odb PICTURE_PNG=Y.png xvfb-run -a openroad -no_init -exit scripts/placement_picture.tcl
read_db $::env(PICTURE_DB)
proc save_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 600.0}] $::env(PICTURE_PNG)
}
# The picture is drawn by the GUI's own window, which gui::show opens
gui::show save_picture false
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
