# Picture of the final layout for the README
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
read_layout $::env(LAYOUT_DEF)

# Placement density in 4 um bins, with the macros. Single cells are under a
# pixel at a width that suits the README. The view exists only inside the GUI,
# which runs the drawing and returns.
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4

  save_image -width 640 $::env(LAYOUT_PICTURE)
}
gui::show draw false
