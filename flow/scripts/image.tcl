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

# Spares: the viewer draws a group of a few square microns as a pixel or
# two on a whole top, so that picture is drawn by KLayout instead
# (spares_picture.py), from the boxes that this session writes, in
# microns: the die, each macro or partition, and each spare group (the
# cells named spare_N_* of group N together).
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) eq "spares"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $::env(IMAGE_BOXES) w]
  set box $die
  puts $channel [format "die - %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  set groups {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      puts $channel [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x1 y1 x2 y2
        set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
      dict set groups $group $corners
    }
  }
  if {[dict size $groups] == 0} {
    error "image: no spare cell (spare_N_*) in $stage.odb"
  }
  dict for {group corners} $groups {
    lassign $corners x1 y1 x2 y2
    puts $channel [format "spare %s %.3f %.3f %.3f %.3f" $group [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
      [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
  }
  close $channel
  puts "image: die, [dict size $groups] spare groups and the macros written to $::env(IMAGE_BOXES)"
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
