# Spare cell groups, after scan stitching so that no spare joins a chain

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set step [expr {$reach / 20}]

# Keys ("x,y") of a bucketed point set within radius of a point, with live
# only those still in that array
proc within {x y radius buckets_name {live_name ""}} {
  upvar $buckets_name buckets
  if {$live_name ne ""} {
    upvar $live_name live
  }
  set found {}
  set bucket_x [expr {$x / $radius}]
  set bucket_y [expr {$y / $radius}]
  for {set i [expr {$bucket_x - 1}]} {$i <= $bucket_x + 1} {incr i} {
    for {set j [expr {$bucket_y - 1}]} {$j <= $bucket_y + 1} {incr j} {
      if {![info exists buckets($i,$j)]} {
        continue
      }
      foreach key $buckets($i,$j) {
        if {$live_name ne "" && ![info exists live($key)]} {
          continue
        }
        lassign [split $key ,] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $radius} {
          lappend found $key
        }
      }
    }
  }
  return $found
}

# Groups at candidate points until every sample is within radius of one.
# The sample with the fewest candidates in reach comes first and gets a
# group at the candidate in its reach that covers the most samples left, so
# that corners and narrow ends do not end up with groups of their own.
proc cover {samples candidates radius placed} {
  foreach sample $samples {
    lassign $sample x y
    if {![info exists left($x,$y)]} {
      set left($x,$y) 1
      lappend sample_buckets([expr {$x / $radius}],[expr {$y / $radius}]) $x,$y
    }
  }
  foreach candidate $candidates {
    lassign $candidate x y
    lappend candidate_buckets([expr {$x / $radius}],[expr {$y / $radius}]) $x,$y
  }
  foreach point $placed {
    foreach key [within {*}$point $radius sample_buckets left] {
      unset left($key)
    }
  }
  set order [lsort -integer -index 1 [lmap key [lsort [array names left]] {
    list $key [llength [within {*}[split $key ,] $radius candidate_buckets]]
  }]]
  set added {}
  foreach entry $order {
    set key [lindex $entry 0]
    if {![info exists left($key)]} {
      continue
    }
    set best {}
    set best_keys {}
    foreach candidate [within {*}[split $key ,] $radius candidate_buckets] {
      set keys [within {*}[split $candidate ,] $radius sample_buckets left]
      if {[llength $keys] > [llength $best_keys]} {
        set best $candidate
        set best_keys $keys
      }
    }
    if {$best eq ""} {
      error "spares: no candidate within reach of the point $key"
    }
    foreach covered $best_keys {
      unset left($covered)
    }
    lappend added [split $best ,]
  }
  return $added
}

# Group contents, by the suffix of the instance name
set mix {
  inv_0 INVx1 inv_1 INVx1 buf BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 tielo TIELOx1
  nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xnor2 XNOR2x2 flop DFFHQNx1
}
set width 0
foreach {suffix cell} $mix {
  incr width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
}

# Standard-cell area
# Rows are sampled every twentieth of the reach, each row segment at both
# ends too, so that channels narrower than a step are sampled as well.
# Groups stand only on segments at least twice as wide as a group, so that
# one fits among the cells already there. At the top, a group in the 1.3 um
# margin beside a partition could not be legalized (DPL-0036), and the
# margins and the channels between the partitions are covered from their
# ends.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set row_ys [lsort -integer [dict keys $segments]]
set first_y [lindex $row_ys 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set samples {}
set candidates {}
set next_y [lindex $row_ys 0]
foreach row_y $row_ys {
  if {$row_y < $next_y && $row_y != [lindex $row_ys end]} {
    continue
  }
  set next_y [expr {$row_y + $step}]
  foreach segment [dict get $segments $row_y] {
    lassign $segment x_min x_max y
    set points [list [list $x_max $y]]
    for {set x $x_min} {$x < $x_max} {incr x $step} {
      lappend points [list $x $y]
    }
    lappend samples {*}$points
    if {$x_max - $x_min >= 2 * $width} {
      lappend candidates {*}$points
    }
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
set groups [cover $hot $candidates [expr {$reach / 2 - $step}] {}]
set hot_groups [llength $groups]
puts "spares: $hot_groups groups for [llength $hot] instances of $::env(SPARE_HOT) on the rows"

# Groups cover the rows' samples within 90% of the reach: one step for the
# points between samples and one for legalization.
lappend groups {*}[cover $samples $candidates [expr {$reach - 2 * $step}] $groups]
puts "spares: [expr {[llength $groups] - $hot_groups}] more groups for [llength $samples] samples of the rows"

# Groups
# Each group is a row of cells around its point, with its tie cell in the
# middle, for detailed placement to legalize. Every input is tied low and
# every output left open.
set list_file [open $run_dir/spares.txt w]
set core [$block getCoreArea]
set area 0
set index 0
foreach point $groups {
  lassign $point x y
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {$y - $row_height / 2}]
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  foreach {suffix cell} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master spare_${index}_$suffix]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    puts $list_file "[$inst getName] [$master getName]"
  }
  [[$block findInst spare_${index}_tielo] findITerm L] connect $tie_net
  incr index
}
close $list_file

# dont_touch goes on last, since neither a connection to a dont_touch net
# nor the supply pins of a dont_touch cell can be made. The flops keep
# none, because the clock tree builder stops on a dont_touch flop
# (ODB-0370) even when its clock pin is tied.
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
