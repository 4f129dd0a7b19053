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
# than 12 registers, or whose registers spread more than 16 um either way,
# is split into clones, each amid its own registers, because the builder
# does not balance a gate's own tree against the rest (the first partition
# tree clocked such registers 100 ps late). Clones of up to 24 registers
# gave clock slews of 141 ps at TT (limit 60) and launched port registers
# 79 ps after the mean (limit 58.8).
source $::env(FLOW_SCRIPTS)/clusters.tcl

set gate_sizes {3 1 6 2 9 3 12 4 1e9 5}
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
  set groups [split_sinks $sinks 12 [expr {16 * $dbu}]]
  # The gate itself keeps the first group and moves amid it too: left where
  # global placement put it, a hart-port gate stood 60 um from its registers
  # and gave them 64 ps of clock slew at TT.
  if {[llength [lindex $groups 0]] > 0} {
    lassign [centroid [lindex $groups 0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
    foreach term {CLK ENA SE} {
      [$clone findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_$index"]
    [$clone findITerm GCLK] connect $clone_net
    lassign [centroid $group] x y
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend gates $clone
    incr clones
  }
}
puts "cts: $clones clock gate clones"

# A gate is sized by its registers and by their spread: its wire, not its
# pins, loaded the clones of P15's final partition, where an ICGx1 with
# three registers up to 16 um apart gave them 69.6 ps of clock slew at TT
# (limit 60). Each um of the registers' half-perimeter around the gate
# counts as 0.3 of a register (about 0.2 fF a um of wire against 0.6 fF a
# clock pin).
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  lassign [[$inst findITerm GCLK] getAvgXY] -> x0 y0
  set xs [list $x0]
  set ys [list $y0]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      lappend xs $x
      lappend ys $y
    }
  }
  set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set load [expr {$sinks + 0.3 * $spread}]
  set master [[$inst getMaster] getName]
  dict for {most size} $gate_sizes {
    if {$load <= $most} {
      set master ICGx${size}_ASAP7_75t_L
      break
    }
  }
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

# The clock pins on the tree's nets before the builder runs: on the final
# top of P29 it took 261 sinks into the tree of clk's clock gates and left
# one of them, a gate clone of the notice queue, unconnected (260 sinks in
# its tree), so that gate's registers had no clock at all.
set tree_sinks {}
foreach root $clock_nets {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_sinks [list $iterm $root]
    }
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -clk_nets $clock_nets -sink_clustering_enable -repair_clock_nets

# A clock pin of clk that the builder left unconnected joins the nearest
# leaf below, as the SRAMs' pins do; one of another clock stops the stage.
set dropped 0
foreach entry $tree_sinks {
  lassign $entry iterm root
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$root ne "clk"} {
    error "cts: the tree builder left $name of $root unconnected"
  }
  lappend macro_pins [list $iterm [$block findNet clk]]
  puts "cts: $name left unconnected by the tree builder, joins a leaf below"
  incr dropped
}
puts "cts: $dropped clock pins left unconnected by the tree builder"

# Leaf nets of the ungated tree, reached from the clock port through
# buffers and inverters only, each with the location of its driver
proc ungated_leaves {root {sink_pattern {^(DFF|SDF)}}} {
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
      } elseif {[regexp $sink_pattern [$master getName]]} {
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

# Leaf nets whose registers or clock gates spread wide are split the way the
# gates are: the builder's register tree (131 registers at the partition,
# under 16 leaves) left leaf buffers 40 um from some of their registers, with
# clock edges of 78 ps at TT, and at the top a leaf fed two clock gates 100 um
# away (135 ps). Each further group gets a twin of the leaf buffer, fed from
# the same net and placed amid the group, so the depth of the tree stays.
set twins 0
set tree_leaves {}
foreach root $clock_nets {
  lappend tree_leaves {*}[ungated_leaves [$block findNet $root] {^(DFF|SDF|ICG)}]
}
foreach leaf $tree_leaves {
  set leaf_buffer {}
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$leaf_buffer eq "" || [llength $sinks] == 0} {
    continue
  }
  set groups [split_sinks $sinks 12 [expr {16 * $dbu}]]
  lassign [centroid [lindex $groups 0]] x y
  $leaf_buffer setLocation $x $y
  foreach group [lrange $groups 1 end] {
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_leaf_twin_$twins"]
    [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set twin_net [odb::dbNet_create $block "clknet_leaf_twin_$twins"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    lassign [centroid $group] x y
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr twins
  }
}
puts "cts: $twins leaf buffer twins for spread registers"

# Branch buffers amid their loads
# The builder keeps each branch buffer near the middle of the die, where a
# level-4 buffer of the partition drove 19 leaves 60 to 80 um away, and the
# port registers behind them were clocked 65 ps after the mean (limit 58.8).
# Each buffer above the leaves moves to the centroid of its loads, the
# deepest first, so that one long wire into a branch replaces a fan of them.
set depths {}
set pending [lmap root $clock_nets {list [$block findNet $root] 0}]
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    if {![string match clkbuf_leaf* [$inst getName]]} {
      dict set depths $inst $depth
    }
    lappend pending [list $out [expr {$depth + 1}]]
  }
}
set branch_buffers [lsort -integer -decreasing -stride 2 -index 1 $depths]
foreach {inst depth} $branch_buffers {
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads]} {
    $inst setLocation {*}[centroid $loads]
  }
}
puts "cts: [dict size $depths] branch buffers moved amid their loads"

# Dummy loads beside their drivers
# The builder's dummy loads (clkload*) balance a leaf by their pin load, and
# stayed where the builder had put them once the leaf buffers above moved:
# on P14's top, 9 of 111 stood more than 20 um from their driver (up to
# 64 um), and a leaf that drove one register and a dummy 39 um away took
# 90.6 ps at FF. Each goes to its driver.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        $inst setLocation {*}[[$other getInst] getLocation]
        $inst setPlacementStatus PLACED
        incr dummies
      }
    }
  }
}
puts "cts: $dummies dummy loads moved to their drivers"

set leaves {}
foreach leaf [ungated_leaves [$block findNet clk]] {
  set location [driver_location $leaf]
  if {[llength $location] == 3} {
    lappend leaves [list $leaf [lindex $location 1] [lindex $location 2]]
  }
}
puts "cts: [llength $leaves] ungated leaf nets"

# Clock gates that the builder left on the clock port's net join the leaves
# the way the SRAMs do below: at the top, the ctl_clk divider's gate and a
# gate clone stayed there, 100 um from the port, and once the root was
# delayed for the partitions their clock edges were 135 ps at TT.
# The builder's own repair may have put wire buffers between the port and
# them, which go once they drive nothing.
set root_nets [list [$block findNet clk]]
set wires {}
for {set index 0} {$index < [llength $root_nets]} {incr index} {
  set root_net [lindex $root_nets $index]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match wire* [$inst getName]] && [string match BUF* $master]} {
      lappend root_nets [[$inst findITerm Y] getNet]
      lappend wires $inst
    } elseif {[string match ICG* $master]} {
      $iterm disconnect
      lappend macro_pins [list $iterm $root_net]
      puts "cts: [$inst getName] taken off the clock port's net"
    }
  }
}
foreach wire [lreverse $wires] {
  set out [[$wire findITerm Y] getNet]
  if {[llength [$out getITerms]] == 1} {
    odb::dbInst_destroy $wire
    odb::dbNet_destroy $out
  }
}

# Each SRAM clock pin gets a twin of the leaf buffer nearest to it, fed from
# the same net and placed at the pin, so that the SRAM is clocked with the
# leaf's registers. Hung on the leaf net itself, an SRAM 48 um from the
# buffer slowed the clock edges of the leaf's registers to 85 ps at TT.
set partition_pins {}
set macro_buffers 0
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
  set leaf_buffer {}
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$macro_buffers"]
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  $twin setLocation $pin_x $pin_y
  $twin setPlacementStatus PLACED
  incr macro_buffers
  puts [format "cts: %s/%s on a twin of %s, %.1f um from it" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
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
