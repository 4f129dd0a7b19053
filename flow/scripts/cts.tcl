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
# gate's lead on them and costs its enable path that much. Only gates of
# many registers get a tree of their own.
set gate_sizes {6 1 12 2 18 3 24 4}
set clock_nets [list clk]
set built_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set master {}
  dict for {most size} $gate_sizes {
    if {$sinks <= $most} {
      set master ICGx${size}_ASAP7_75t_L
      break
    }
  }
  if {$master eq ""} {
    lappend clock_nets [$net getName]
    lappend built_gates $inst
  } elseif {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
puts "cts: [llength $built_gates] clock gates get a tree of their own"

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets

# The builder does not balance the trees under those gates against the rest,
# so each such gate takes its clock one buffer nearer the root.
foreach inst $built_gates {
  set clock_pin [$inst findITerm CLK]
  set driver {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set lower [$clock_pin getNet]
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  puts "cts: [$inst getName] clocked from [$upper getName]"
  if {[llength [$lower getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $lower
  }
}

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
