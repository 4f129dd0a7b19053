# Clock tree on the placed level, with the macros' clock pins on the register tree

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_4_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires go on M5, whose resistance is less than half the platform's
# default clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Macro clock pins
# The tree builder would give the SRAMs and partitions a macro tree of their
# own, clocked well apart from the registers. They come off the clock before
# the tree and are hung on the register tree afterwards.
set macro_pins {}
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
  set partitions $::env(PARTITIONS)
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] == 0 || ![string match clk [[lindex [$net getBTerms] 0] getName]]} {
      continue
    }
    lappend macro_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Clock gates
# A gate drives its registers directly, sized by their number, because the
# tree that the builder puts under a gate of eight registers doubles the
# gate's lead on them and costs its enable path that much. A gate of more
# than 24 registers is split into clones, each amid its own registers,
# because the builder does not balance a gate's own tree against the rest
# (the first partition tree clocked such registers 100 ps late).
proc split_sinks {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

set gate_sizes {6 1 12 2 18 3 24 4}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# A gate that sources a generated clock (the ctl_clk divider) keeps all its
# registers and gets a tree of its own, because the clock is defined on that
# one gate's output and a clone's registers would be timed on clk.
set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_sources [sta::sta_to_db_pin $pin]
  }
}
set clock_nets [list clk]
set clones 0
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  if {[$inst findITerm GCLK] in $clock_sources} {
    lappend clock_nets [$net getName]
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks 24]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
    foreach term {CLK ENA SE} {
      [$clone findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_$index"]
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend gates $clone
    incr clones
  }
}
puts "cts: $clones clock gate clones"

foreach inst $gates {
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set master [[$inst getMaster] getName]
  dict for {most size} $gate_sizes {
    if {$sinks <= $most} {
      set master ICGx${size}_ASAP7_75t_L
      break
    }
  }
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -clk_nets $clock_nets -sink_clustering_enable -repair_clock_nets

# Leaf nets of the ungated tree, reached from the clock port through
# buffers and inverters only, each with the location of its driver
proc ungated_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

set leaves {}
foreach leaf [ungated_leaves [$block findNet clk]] {
  set location [driver_location $leaf]
  if {[llength $location] == 3} {
    lappend leaves [list $leaf [lindex $location 1] [lindex $location 2]]
  }
}
puts "cts: [llength $leaves] ungated leaf nets"

# Each SRAM clock pin joins the leaf net whose buffer is nearest to it.
set partition_pins {}
foreach entry $macro_pins {
  lassign $entry iterm old_net
  if {[[[$iterm getInst] getMaster] getName] in $partitions} {
    lappend partition_pins $iterm
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[llength $partition_pins]} {
  source $::env(FLOW_SCRIPTS)/partition_clock.tcl
}
repair_clock_nets
detailed_placement
check_placement -verbose

# Tree report
estimate_parasitics -placement
report_clock_skew > $run_dir/reports/6_1_cts.skew.rpt
report_clock_latency -include_internal_latency > $run_dir/reports/6_1_cts.latency.rpt
report_cts -out_file $run_dir/reports/6_1_cts.cts.rpt
report_stage_timing 6_1_cts
write_stage 6_1_cts
