# Picture of the placed level (cells, macros and keep-outs) or of the routed
# one with its wires

source $::env(FLOW_SCRIPTS)/load.tcl
set stage 5_4_detail_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_db $run_dir/$stage.odb
set ::routed [expr {$stage ne "5_4_detail_place"}]

# The viewer leaves out cells and wires smaller than about a pixel, so a
# level wider than the picture is shown by its placement density instead,
# routed or not.
set width 600
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $width}]
set ::density [expr {$microns_per_pixel > 0.25}]

# Spares: standard cells hidden, macros and partitions outlined, and the
# spare cells marked in the first highlight colour
set ::spares [expr {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) eq "spares"}]
set ::spare_pattern "*"
if {[info exists ::env(IMAGE_SPARE_PATTERN)]} {
  set ::spare_pattern $::env(IMAGE_SPARE_PATTERN)
}

# The display controls take effect only in a GUI session, here a hidden one.
if {$::spares} {
  gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name $::spare_pattern -highlight 0
    gui::fit
    save_image -width $::width $::env(IMAGE_FILE)
  } false
  exit
}
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible $::routed
  gui::set_display_controls "Nets/*" visible $::routed
  gui::set_display_controls "Heat Maps/Placement Density" visible $::density
  gui::fit
  save_image -width $::width $::env(IMAGE_FILE)
} false
