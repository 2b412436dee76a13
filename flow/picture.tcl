# Layout picture of a checkpoint, for the run records: openroad -gui with an offscreen display
source flow/settings.tcl
set out $::env(FLOW_OUT)
read_db $out/$::env(PICTURE_CHECKPOINT).odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# Cell density as a heat map reads better than single cells at this size. A routed database shows
# its signal wires on met1 to met4 instead, with PICTURE_STYLE set to routing.
gui::set_display_controls "Instances/StdCells/*" visible false
if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) eq "routing"} {
  foreach layer {met1 met2 met3 met4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
} elseif {![info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::set_display_controls "Misc/Instances/Pins" visible false
# Cells named by PICTURE_HIGHLIGHT (patterns) are highlighted, for an ECO's zoomed picture.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  gui::set_display_controls "Instances/StdCells/*" visible true
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
# The area is given, since an offscreen window has no size of its own. PICTURE_AREA, in um, zooms.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
