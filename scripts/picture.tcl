foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros, regions and pins; the supply grid and wires are left out,
# because at this scale they hide the placement.
gui::show [string map [list @OUT@ $::env(PICTURE_OUT) @RESOLUTION@ $::env(PICTURE_RESOLUTION)] {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::fit
  save_image -resolution @RESOLUTION@ @OUT@
}] false
