# Layout picture from a DEF

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Take the width in pixels
set image_width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}

# Draw cells, macros and pins over the top supply mesh only
# The display controls exist only inside the viewer, so the drawing runs
# there, hidden, and the viewer closes once the image is saved.
proc draw_layout {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::image_width $::env(IMAGE_FILE)
}
gui::show draw_layout false
