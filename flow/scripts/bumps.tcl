# Bump feed points of the top's grid, printed as the sign-off [power] sources
#
# Each rail has its bumps on a 50 um square grid, VSS's shifted half a pitch
# in y from VDD's. A bump's 16 um pad lands on every M9 strap of its rail
# under it, or on the nearest one where none is. M9 is thin, so one point a
# bump overstates the drop: each bump feeds each of its straps at five
# points along the pad.

read_db $::env(RUN_DIR)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

# The M9 straps run north to south.
foreach {rail shift} {VDD 0.0 VSS 25.0} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $rail"
  }
  set points {}
  for {set x [expr {$pitch / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    # Every strap under the pad, or the nearest one where none is
    set under {}
    foreach strap $straps {
      if {abs([lindex $strap 0] - $x) <= $pad / 2} {
        lappend under $strap
      }
    }
    if {![llength $under]} {
      set under [list [lrange [lindex [lsort -real -index 0 [lmap strap $straps {
        list [expr {abs([lindex $strap 0] - $x)}] {*}$strap
      }]] 0] 1 end]]
    }
    foreach strap $under {
      lassign $strap strap_x y_min y_max
      for {set y [expr {$pitch / 2 + $shift}]} {$y < $y_max} {set y [expr {$y + $pitch}]} {
        foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $y_min && $point_y < $y_max} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  # One point a line, since the log splits very long lines
  puts "sources.$rail = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
