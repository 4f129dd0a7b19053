# Spare cell groups, after scan stitching so that no spare joins a chain

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set step [expr {$reach / 10}]

# Uncovered samples within radius of a point, from the caller's arrays
proc uncovered_near {x y radius} {
  upvar left left buckets buckets
  set found {}
  set bucket_x [expr {$x / $radius}]
  set bucket_y [expr {$y / $radius}]
  foreach i [list [expr {$bucket_x - 1}] $bucket_x [expr {$bucket_x + 1}]] {
    foreach j [list [expr {$bucket_y - 1}] $bucket_y [expr {$bucket_y + 1}]] {
      if {![info exists buckets($i,$j)]} {
        continue
      }
      foreach key $buckets($i,$j) {
        lassign [split $key ,] sample_x sample_y
        if {[info exists left($key)] && abs($sample_x - $x) + abs($sample_y - $y) <= $radius} {
          lappend found $key
        }
      }
    }
  }
  return $found
}

# Greedy cover: each new group goes to the candidate point that covers the
# most samples still out of reach of every group, until none is left.
# A candidate's count only falls as groups are added, so it is counted
# again only when it comes to the head of the queue.
proc cover {samples candidates radius placed} {
  foreach sample $samples {
    lassign $sample x y
    if {[info exists left($x,$y)]} {
      continue
    }
    set left($x,$y) 1
    lappend buckets([expr {$x / $radius}],[expr {$y / $radius}]) $x,$y
  }
  foreach point $placed {
    foreach key [uncovered_near {*}$point $radius] {
      unset left($key)
    }
  }
  set queue [lmap point $candidates {list [llength [uncovered_near {*}$point $radius]] $point}]
  set queue [lsort -integer -decreasing -index 0 $queue]
  set added {}
  while {[array size left] && [llength $queue]} {
    set point [lindex $queue 0 1]
    set queue [lrange $queue 1 end]
    set keys [uncovered_near {*}$point $radius]
    if {![llength $keys]} {
      continue
    }
    if {[llength $queue] && [llength $keys] < [lindex $queue 0 0]} {
      set position [lsearch -integer -decreasing -index 0 -bisect $queue [llength $keys]]
      set queue [linsert $queue [expr {$position + 1}] [list [llength $keys] $point]]
      continue
    }
    foreach key $keys {
      unset left($key)
    }
    lappend added $point
  }
  if {[array size left]} {
    error "spares: [array size left] samples out of reach of every candidate"
  }
  return $added
}

# Standard-cell area
# Rows are sampled every tenth of the reach, each row segment at both ends
# too, so that channels narrower than a step are sampled as well.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set row_ys [lsort -integer [dict keys $segments]]
set first_y [lindex $row_ys 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set samples {}
set next_y [lindex $row_ys 0]
foreach row_y $row_ys {
  if {$row_y < $next_y && $row_y != [lindex $row_ys end]} {
    continue
  }
  set next_y [expr {$row_y + $step}]
  foreach segment [dict get $segments $row_y] {
    lassign $segment x_min x_max y
    for {set x $x_min} {$x < $x_max} {incr x $step} {
      lappend samples [list $x $y]
    }
    lappend samples [list $x_max $y]
  }
}

# Hot logic
# Groups stand within half the reach of every instance that SPARE_HOT
# names, less one step for legalization. An instance that global placement
# left off the rows (over a macro) is left out here, since it is not yet
# where legalization will put it.
set hot {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(SPARE_HOT) {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row_y [expr {$first_y + ($y - $first_y) / $row_height * $row_height}]
      if {[dict exists $segments $row_y]} {
        foreach segment [dict get $segments $row_y] {
          if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
            lappend hot [list $x $y]
          }
        }
      }
      break
    }
  }
}
set groups [cover $hot $samples [expr {$reach / 2 - $step}] {}]
set hot_groups [llength $groups]
puts "spares: $hot_groups groups for [llength $hot] instances of $::env(SPARE_HOT) on the rows"

# Groups cover the rows' samples within 80% of the reach: one step for the
# points between samples and one for legalization.
lappend groups {*}[cover $samples $samples [expr {$reach - 2 * $step}] $groups]
puts "spares: [expr {[llength $groups] - $hot_groups}] more groups for [llength $samples] samples of the rows"

# Groups
# Each group is a row of cells around its point, with its tie cell in the
# middle, for detailed placement to legalize. Every input is tied low and
# every output left open. The flop keeps no dont_touch, because the clock
# tree builder stops on a dont_touch flop (ODB-0370) even when its clock
# pin is tied.
set mix {
  inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 tielo TIELOx1
  nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xnor2 XNOR2x2 flop DFFHQNx1
}
set width 0
foreach {suffix cell} $mix {
  incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
}
set list_file [open $run_dir/spares.txt w]
set area 0
set index 0
foreach point $groups {
  lassign $point x y
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $row_height / 2}]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  set cells {}
  foreach {suffix cell} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master spare_${index}_$suffix]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    lappend cells $inst
    puts $list_file "[$inst getName] [$master getName]"
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      [$inst findITerm L] connect $tie_net
    }
  }
  incr index
}
close $list_file

# dont_touch goes on last, since neither a connection to a dont_touch net
# nor the supply pins of a dont_touch cell can be made.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d groups, %d cells, %.1f um2" $index [expr {$index * [llength $mix] / 2}] \
  [expr {double($area) / $dbu / $dbu}]]

report_stage_timing 5_2_spares
write_stage 5_2_spares
