# Pin placement along the north and south edges

proc bit_sorted {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

proc place_edge {names edge x_low x_high} {
  set pitch_step 0.048
  set count [llength $names]
  if {$count == 0} {
    error "no pins for the $edge edge"
  }
  set pitch [expr {floor(($x_high - $x_low) / $count / $pitch_step) * $pitch_step}]
  if {$pitch < 3 * $pitch_step} {
    error "$count pins do not fit between $x_low and $x_high um"
  }
  set span [expr {($count - 1) * $pitch}]
  set x [expr {0.012 + round((($x_low + $x_high - $span) / 2 - 0.012) / $pitch_step) * $pitch_step}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge eq "north"} {
    set y [expr {double([$die yMax]) / $dbu - 0.15}]
  } else {
    set y [expr {double([$die yMin]) / $dbu + 0.15}]
  }
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.3} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
