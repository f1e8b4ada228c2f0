# Global placement, with the scan chains stitched by location in between

source flow/load.tcl
load_stage

# First placement, to give the chains and the pins their places
global_placement -density $place_density -skip_io
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_spacing

source flow/scan_stitch.tcl

# Placement with the chains and the scan_en tree in
global_placement -density $place_density -timing_driven -routability_driven

# Spares of the areas that take them only now
if {[info exists spare_late_areas] && [llength $spare_late_areas]} {
  set spare_pass late
  source flow/spare_groups.tcl
  global_connect
}
estimate_parasitics -placement
report_stage

save_stage
