# Groups of sinks by place, for clock gates, leaf buffers and the scan
# enable tree

# Halves a list of input pins along its wider spread until each group has
# at most limit pins and spans at most span database units either way.
proc split_sinks {iterms limit span} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $spread_x <= $span && $spread_y <= $span} {
    return [list $iterms]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [concat [split_sinks $low $limit $span] [split_sinks $high $limit $span]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
