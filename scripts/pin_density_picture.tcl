# run as: PICTURE_DB=... PICTURE_OUT=... QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/pin_density_picture.tcl
read_db $::env(PICTURE_DB)

# cells and macros under the pin density map, 2 um bins
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_heatmap Pin GridX 2
gui::set_heatmap Pin GridY 2
gui::set_heatmap Pin rebuild
gui::set_display_controls "Heat Maps/Pin Density" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1000 \
  $::env(PICTURE_OUT)
exit
