# Scan stitching by placement, after global placement

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_1_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Chain ports
# Chain k runs from scan_in[k] to scan_out[k]. Its ports must be free, so at
# the top the chains that are wired through to the partitions are left alone.
set ports {}
for {set k 0} {$k < $chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $k has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    error "scan_in\[$k\] already drives logic"
  }
  set pin_x [lindex [$scan_in getFirstPinLocation] 1]
  lappend ports [list $k $pin_x $scan_in $scan_out]
}

# Flops, west to east in equal groups, one group to each chain in the order
# of its pins
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}
set ports [lsort -integer -index 1 $ports]

# Order inside a group
# The chain climbs the west half of its group and comes back down the east
# half, row band by row band in alternating directions, so it starts and
# ends near its pins on the south edge.
set band [expr {round(4 * 0.27 * $dbu)}]
proc serpentine {flops band descending} {
  set keyed {}
  foreach flop $flops {
    set row [expr {[lindex $flop 2] / $band}]
    set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $row $x $flop]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer $order -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

proc drives_port {flop} {
  set net [[$flop findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set report [open $run_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $ports $chain] k pin_x scan_in scan_out
  set group [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $group] / 2}]
  set order [concat [serpentine [lrange $group 0 [expr {$half - 1}]] $band 0] \
                    [serpentine [lrange $group $half end] $band 1]]
  set order [lmap flop $order {lindex $flop 0}]

  # A scan_out port gets the last flop's own output net, so the last flop
  # must not drive a port already.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [drives_port [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Stitch
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port's old driver, a tie or a buffer from one, goes when it has
  # nothing else to drive.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  puts $report "chain $k: [llength $order] flops"
  puts $report "  [$scan_in getName]"
  foreach flop $order {
    puts $report "  [string map {\\ {}} [$flop getName]]"
  }
  puts $report "  [$scan_out getName]"
  puts "stitch: chain $k has [llength $order] flops"
}
close $report

# Scan enable tree
# scan_en reaches every scan flop and clock gate. Built here from the
# flops' places, as a buffer amid every 32 pins within 32 um and a driver
# amid every 16 of those, it starts from the same shape at each level, and
# repair later sizes it in the flow's mode, where scan_en switches. Left to
# repair from a single net, its routed slew came out over the limit at the
# clock gates of the top.
# The buffers that timing-driven placement left on scan_en go first.
source $::env(FLOW_SCRIPTS)/clusters.tcl
set scan_net [[$block findBTerm scan_en] getNet]
set sinks {}
set pending [list $scan_net]
set removed 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$out ne "NULL"} {
        lappend pending $out
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {$net ne $scan_net} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $scan_net
    }
    odb::dbNet_destroy $net
  }
}
set sinks [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
puts "stitch: $removed placement buffers taken off scan_en"
# A buffer amid each group, driven from scan_en; returns the buffers' inputs
proc drive_groups {groups master prefix scan_net} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_net
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}
set leaf_inputs [drive_groups [split_sinks $sinks 32 [expr {32 * $dbu}]] BUFx4_ASAP7_75t_L scan_en_leaf $scan_net]
set branch_inputs [drive_groups [split_sinks $leaf_inputs 16 [expr {60 * $dbu}]] BUFx12_ASAP7_75t_L scan_en_branch $scan_net]
puts "stitch: scan_en drives [llength $branch_inputs] branch buffers and [llength $leaf_inputs] leaf buffers for [llength $sinks] pins"

report_stage_timing 5_2_stitch
write_stage 5_2_stitch
