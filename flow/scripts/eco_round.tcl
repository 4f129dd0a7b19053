# Repair rounds on the routed level, after the Vt swaps of eco.tcl, one
# corner a session (ECO_ROUND_CORNER, the round's number in ECO_ROUND): SS
# mends slew and setup by sizing and buffering, FF mends hold with hold
# buffers. A round routes what it changed globally and places it;
# eco_route.tcl routes the level in detail once, after the last round.
#
# The top's hold into the partition pins was met at the clock-tree stage
# and missed by up to 4.3 ps once routed and extracted (three hart request
# inputs), and two MSI-input paths missed setup by up to 13.2 ps at SS on
# cells that the swaps had already moved to SLVT; swaps cannot add delay or
# drive. One corner is loaded a session, because with several the ctl_clk
# latency up to its gate mixes the corners and repair chases misses that
# sign-off does not see. The hold buffers of an FF round load nets that the
# SS round before it had sized (a wire buffer then broke the slew and
# capacitance limits at SS), so a top ends on another SS round.
#
# Until P21 each round routed the level in detail, and each of those
# routings rerouted the whole top: 64 to 90 minutes and 7.5 CPU hours a
# round beside the other top, three rounds a top.
#
# Parasitics: every round reads the extraction of the routed level
# (8_eco.spef, which eco.tcl writes after its swaps). A net that an earlier
# round split keeps the extracted wire of its old route, and a net that a
# round made has none; P21's three rounds inserted 67 buffers into the top.
# Estimates do not stand in: on P21's final top, global-route estimates put
# the top registers' mean clock arrival 68 ps later than extraction at SS
# and setup 28 ps worse, and once a session has estimated parasitics on a
# database read from disk, buffer insertion stops (EST-0104, placement
# estimates too). A new net judged without wire let P21's last SS round
# insert an HB1xp67 as a wire buffer that drove 86 um, and a register input
# behind it reached 408 ps of slew at SS (limit 320), so the SS rounds leave
# the weak cells out of repair.
#
# ECO_PHASE=arrivals writes the clock arrivals of one corner for the first
# round's clock balance (8_eco_arrivals_CORNER.tcl) and changes nothing.

set ::env(SDC_MODE) func
set round_corner $::env(ECO_ROUND_CORNER)
set phase round
if {[info exists ::env(ECO_PHASE)]} {
  set phase $::env(ECO_PHASE)
}
if {$phase eq "arrivals"} {
  set round_name 8_eco_arrivals_$round_corner
} else {
  set round_name 8_eco_round_$::env(ECO_ROUND)_$round_corner
}
set ::env(LIB_CORNER) $round_corner
unset -nocomplain ::env(LIB_CORNERS)
source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/8_eco.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# The parasitics go in ahead of the SDC: the port budgets count from the
# registers' mean clock arrival, which the SDC measures as it is read. Read
# the other way round, the mean came out 17 ps early at FF and the partition
# pins' hold 17 ps worse than sign-off's (-21.6 against -4.3 ps).
read_spef $run_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# Clock balance across corners
# The step of the balance is a BUFx12, measured at each corner on the pads
# and root delay buffers that the clock-tree stage placed.
proc balance_step {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match BUFx12_* [[$inst getMaster] getName]]
        || !([string match clkbuf_partition_pad_* $name] || [string match clkbuf_top_delay_* $name])} {
      continue
    }
    set pin_name [string map {\\ {}} $name]
    lappend delays [expr {[rise_arrival [get_pins $pin_name/Y]] - [rise_arrival [get_pins $pin_name/A]]}]
  }
  if {![llength $delays]} {
    error "balance: no pad or root delay buffer to measure a step on"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Mean arrival at one partition's flops at the session's corner: its clock
# pin plus the mean arrival at its registers from the view of that corner
proc corner_partition_arrival {inst corner} {
  set lib $::env(PARTITION_VIEWS)/[[$inst getMaster] getName]_$corner.lib
  return [expr {[rise_arrival [get_pins [$inst getName]/clk]] + [view_register_arrival $lib]}]
}

# The arrivals that the balance weighs at one corner
proc corner_arrivals {lib_corner} {
  set corner [dict get {SS slow TT typical FF fast} $lib_corner]
  set arrivals [dict create top [mean_register_arrival] step [balance_step]]
  foreach inst [partition_instances] {
    dict set arrivals partition [$inst getName] [corner_partition_arrival $inst $corner]
  }
  return $arrivals
}

if {$phase eq "arrivals"} {
  set measured [corner_arrivals $round_corner]
  set channel [open $run_dir/$round_name.tcl w]
  puts $channel [list set arrivals($round_corner) $measured]
  close $channel
  puts "eco_round: arrivals at $round_corner: $measured"
  exit
}
report_corner_timing ${round_name}_before

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock balance, on extracted parasitics
# On P12's routed database, placement parasitics read the top's tree 65 ps
# later than extraction did, and global-route parasitics 43 ps, so the
# balance is set here, in the first round, with a BUFx12 as its step:
# - Port registers: a register on a port path that is clocked more than
#   0.75 of the port skew limit before its clock's mean gets its clock
#   driver delayed. P14 clocked two notice-queue port registers 65.1 ps
#   before the mean (limit 58.8), on a leaf beside its branch buffer.
# - The top's own tree: buffers at its root, added or taken out, bring the
#   top's registers to the partitions' flops.
# - Each partition: pads at its clock pin, added or taken out, bring its
#   flops to the top's registers.
# The port registers are judged at SS. The root buffers and pads are chosen
# at once for SS, TT and FF, from this session's arrivals and those that
# the arrivals sessions wrote: P21's first round balanced at SS alone, and
# the flat timing of its final top found the partitions' flops 15.8 ps from
# the top's at SS, but 30.7 at TT and 36.5 at FF (limit 30), since the
# partitions' clock feeds do not scale alike across corners (the latest
# partition's flops 25.8 ps after the earliest at SS, 41.3 at FF).
# A net that the balance makes has no parasitics in this session, and a
# buffer that takes over a load at the far end of a wire left that wire out
# of the session's timing. P23's root buffers went in behind the last
# buffer of the root chain, which drives 78 um of wire to the top's tree,
# so the session read the top's registers 18.1 ps early at SS, and the
# flat timing of its base top found the levels 29.4 ps apart. The root
# buffers now go in behind the first buffer of the chain, beside the clock
# port, where every net is short, and an edited net of the SPEF is read
# again with the new buffer's pin in place of the pin that it took over.
if {[info exists ::env(PARTITIONS)] && $::env(ECO_ROUND) == 1} {
  set dbu [$block getDbUnitsPerMicron]
  set period [expr {[get_property [get_clocks clk] period]}]
  set early_limit [expr {0.75 * 0.05 * $period}]
  set step [balance_step]
  set start(SS) [corner_arrivals SS]
  set top_before [dict get $start(SS) top]

  # Extracted wires of edited nets
  set channel [open $run_dir/8_eco.spef]
  set spef [read $channel]
  close $channel
  set spef_names_end [string first "\n*PORTS" $spef]
  if {$spef_names_end < 0} {
    set spef_names_end [string first "\n*D_NET" $spef]
  }
  set wire_file $run_dir/8_eco_balance_wire.spef

  # A SPEF pin (*12:Y or name:Y) as the database names it
  proc spef_pin_name {reference} {
    global spef spef_names_end
    set split [string last : $reference]
    set name [string range $reference 0 [expr {$split - 1}]]
    if {[regexp {^\*(\d+)$} $name -> index]} {
      set at [string first "\n*$index " $spef]
      if {$at < 0 || $at > $spef_names_end} {
        error "balance: no name for *$index in the SPEF"
      }
      set from [expr {$at + [string length "\n*$index "]}]
      set name [string range $spef $from [expr {[string first "\n" $spef $from] - 1}]]
    }
    return [string map {\\ {}} $name]/[string range $reference [expr {$split + 1}] end]
  }

  # An edited net keeps the wire that was extracted for it: each pin that
  # left it is replaced in its SPEF entry by the one that took its place,
  # and the entry is read again, coupling grounded as in the first reading.
  # A new buffer takes the place of the pin that it drives, through any new
  # buffers behind it. Nets that this round made (named *_eco_*) have no
  # entry.
  proc carry_wire {net} {
    global spef spef_names_end wire_file
    set at [string first " [$net getName]\n" $spef]
    if {$at < 0 || $at > $spef_names_end} {
      if {![string match *_eco_* [$net getName]]} {
        error "balance: [$net getName] is not in the SPEF"
      }
      return
    }
    set index [string range $spef [expr {[string last "\n*" $spef $at] + 2}] [expr {$at - 1}]]
    set start [string first "\n*D_NET *$index " $spef]
    set entry [string range $spef [expr {$start + 1}] [expr {[string first "\n*END" $spef $start] + 4}]]

    set references {}
    foreach {-> reference} [regexp -all -inline -line {^\*I (\S+) [IOB]} $entry] {
      dict set references [spef_pin_name $reference] $reference
    }
    set gone [dict keys $references]
    set joined {}
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $references $name]} {
        set gone [lsearch -all -inline -not -exact $gone $name]
      } else {
        lappend joined $iterm
      }
    }

    # A net whose pins are those of its entry again, after a buffer came
    # out, gets the entry as it was.
    set places {}
    if {[llength $gone] == 1 && [llength $joined] == 1} {
      set places [list [lindex $gone 0] [lindex $joined 0]]
    } else {
      foreach iterm $joined {
        set inst [$iterm getInst]
        set found ""
        while {$found eq "" && [$inst findITerm Y] ne "NULL"} {
          set next ""
          foreach load [[[$inst findITerm Y] getNet] getITerms] {
            set name [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
            if {$name in $gone} {
              set found $name
            } elseif {[$load isInputSignal] && [string match *_eco_* [[$load getInst] getName]]} {
              set next [$load getInst]
            }
          }
          if {$next eq ""} {
            break
          }
          set inst $next
        }
        if {$found eq ""} {
          error "balance: [$net getName] gained [[$iterm getInst] getName], which drives none of the pins that it lost"
        }
        lappend places $found $iterm
      }
      if {[llength $places] != 2 * [llength $gone]} {
        error "balance: [$net getName] lost [llength $gone] pins and gained [llength $joined], so its wire cannot be carried over"
      }
    }
    set renames {}
    set masters {}
    foreach {name iterm} $places {
      set new [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
      dict set renames [dict get $references $name] $new
      dict set masters $new [[[$iterm getInst] getMaster] getName]
    }
    set pins [concat [dict values $references] [dict values $renames]]

    set lines {}
    set section ""
    foreach line [split $entry \n] {
      set fields [lmap field [regexp -all -inline {\S+} $line] {
        expr {[dict exists $renames $field] ? [dict get $renames $field] : $field}
      }]
      if {[lindex $fields 0] in {*CONN *CAP *RES}} {
        set section [lindex $fields 0]
      }
      if {[lindex $fields 0] eq "*I" && [dict exists $masters [lindex $fields 1]]} {
        set fields [list *I [lindex $fields 1] [lindex $fields 2] *D [dict get $masters [lindex $fields 1]]]
      } elseif {$section eq "*CAP" && [llength $fields] == 4} {
        lassign $fields number first second value
        set own [lmap node [list $first $second] {
          expr {[string match "\\*$index:*" $node] || $node in $pins ? $node : [continue]}
        }]
        if {[llength $own] != 1} {
          error "balance: cannot read the coupling line '$line' of [$net getName]"
        }
        set fields [list $number [lindex $own 0] $value]
      }
      lappend lines [join $fields]
    }

    set names {}
    foreach name [lsort -unique [regexp -all -inline {\*\d+} [join $lines \n]]] {
      set at [expr {[string first "\n$name " $spef] + 1}]
      lappend names [string range $spef $at [expr {[string first "\n" $spef $at] - 1}]]
    }
    set channel [open $wire_file w]
    puts $channel [string range $spef 0 [string first "\n*NAME_MAP" $spef]]
    puts $channel "*NAME_MAP\n[join $names \n]\n"
    puts $channel [join $lines \n]
    close $channel
    read_spef $wire_file
  }

  # Port registers, by the clock driver that they share: a driver is
  # delayed by as many steps as its earliest port register needs, and no
  # more than its latest one allows.
  set drivers {}
  set means {}
  dict for {name clock} [port_registers] {
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_register_arrival $clock]
    }
    set offset [expr {[rise_arrival [get_pins [string map {\\ {}} $name]/CLK]] - [dict get $means $clock]}]
    set input [clock_driver_input [[$block findInst $name] findITerm CLK]]
    set key [[$input getInst] getName]/[[$input getMTerm] getName]
    if {![dict exists $drivers $key]} {
      dict set drivers $key [list $input $offset $name $offset $name]
    }
    lassign [dict get $drivers $key] input earliest earliest_name latest latest_name
    if {$offset < $earliest} {
      set earliest $offset
      set earliest_name $name
    }
    if {$offset > $latest} {
      set latest $offset
      set latest_name $name
    }
    dict set drivers $key [list $input $earliest $earliest_name $latest $latest_name]
  }
  set port_delays 0
  dict for {key entry} $drivers {
    lassign $entry input earliest earliest_name latest latest_name
    if {$latest > $early_limit} {
      puts [format "balance: port register %s is clocked %.1f ps after its clock's mean, left as it is" \
        $latest_name $latest]
    }
    if {-$earliest <= $early_limit} {
      continue
    }
    set needed [expr {int(ceil((-$earliest - $early_limit) / $step))}]
    set allowed [expr {int(floor(($early_limit - $latest) / $step))}]
    if {$allowed < $needed} {
      puts [format "balance: %s needs %d delay steps for %s (%.1f ps early) but %s (%+.1f ps) allows %d" \
        $key $needed $earliest_name [expr {-$earliest}] $latest_name $latest $allowed]
      set needed [expr {max(0, $allowed)}]
    }
    for {set added 0} {$added < $needed} {incr added} {
      lassign [[$input getInst] getLocation] x y
      set branch [$input getNet]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [get_pins [string map {\\ {}} $key]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name clkbuf_port_delay_eco_$port_delays -net_name clknet_port_delay_eco_$port_delays
      carry_wire $branch
      incr port_delays
    }
    puts [format "balance: %s delayed by %d steps: port register %s was %.1f ps before its clock's mean" \
      $key $needed $earliest_name [expr {-$earliest}]]
  }

  # Root delay buffers and partition pads in place
  proc root_chain {block} {
    set chain {}
    set net [[$block findBTerm clk] getNet]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_top_delay_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        return $chain
      }
      lappend chain $next
      set net [[$next findITerm Y] getNet]
    }
  }
  proc partition_pads {inst} {
    set count 0
    set pin_net [[$inst findITerm clk] getNet]
    while {1} {
      set buffer ""
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match clkbuf_partition_pad_* [$buffer getName]]
          || [llength [$pin_net getITerms]] != 2} {
        return $count
      }
      incr count
      set pin_net [[$buffer findITerm A] getNet]
    }
  }

  # Root buffers: a positive count goes in behind the first buffer of the
  # chain, a negative one comes out there. The chain keeps its first buffer,
  # which the port drives, and its last, which drives the wire to the tree.
  set inserted 0
  proc change_root {block count} {
    global dbu inserted
    for {set added 0} {$added < $count} {incr added} {
      lassign [root_chain $block] first second
      if {$second eq ""} {
        error "balance: the root delay chain has no second buffer to put a buffer ahead of"
      }
      set first_net [[$first findITerm Y] getNet]
      lassign [$first getLocation] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [get_pins [string map {\\ {}} [$second getName]]/A]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]] \
        -buffer_name clkbuf_top_delay_eco_$inserted -net_name clknet_top_delay_eco_$inserted
      carry_wire $first_net
      incr inserted
    }
    for {set removed 0} {$removed < -$count} {incr removed} {
      set chain [root_chain $block]
      if {[llength $chain] < 3} {
        error "balance: the root delay chain has no buffer left between its first and last"
      }
      set buffer [lindex $chain 1]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      puts "balance: [$buffer getName] taken out of the root delay"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      carry_wire $input
    }
  }

  # Pads at a partition's clock pin, in or out alike
  proc change_pads {inst count} {
    global dbu inserted
    set clock_iterm [$inst findITerm clk]
    for {set added 0} {$added < $count} {incr added} {
      lassign [lrange [$clock_iterm getAvgXY] 1 2] x y
      set pin_net [$clock_iterm getNet]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [get_pins [$inst getName]/clk]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 3.0}]] \
        -buffer_name clkbuf_partition_pad_eco_$inserted -net_name clknet_partition_pad_eco_$inserted
      carry_wire $pin_net
      incr inserted
    }
    for {set removed 0} {$removed < -$count} {incr removed} {
      set pin_net [$clock_iterm getNet]
      set buffer ""
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match clkbuf_partition_pad_* [$buffer getName]]
          || [llength [$pin_net getITerms]] != 2} {
        error "balance: no pad left at [$inst getName]/clk to take out"
      }
      set input [[$buffer findITerm A] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $input
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      puts "balance: [$buffer getName] taken out before [$inst getName]/clk"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $pin_net
      carry_wire $input
    }
  }

  # Every partition's clock pin gets a pad beside it. The partition's view
  # gives its flops one arrival from the pin whatever the edge there, and
  # flat timing of P21's final top found that a pin fed straight from a tree
  # buffer over a long wire (u_cluster3: 41.8 ps of slew at the driver at
  # SS, against 23.6 at the pads) had its flops 250 ps after the driver's
  # output, where the padded partitions had theirs 213 to 214 ps after
  # their pads' outputs.
  # The wire ahead of such a pad does not scale with the cells across
  # corners, so the change of its delay at SS is carried unscaled to TT
  # and FF.
  proc driver_pin {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
    error "balance: [$net getName] has no driver"
  }
  set partitions [partition_instances]
  set wire_shifts {}
  foreach inst $partitions {
    if {[partition_pads $inst] == 0} {
      set clock_iterm [$inst findITerm clk]
      set driver [driver_pin [$clock_iterm getNet]]
      set wire_before [expr {[rise_arrival [get_pins [$inst getName]/clk]] - [rise_arrival $driver]}]
      change_pads $inst 1
      set pad_input [string map {/Y /A} [get_full_name [driver_pin [$clock_iterm getNet]]]]
      set wire_after [expr {[rise_arrival [get_pins $pad_input]] - [rise_arrival $driver]}]
      dict set wire_shifts [$inst getName] [expr {$wire_after - $wire_before}]
      puts [format "balance: %s/clk had no pad, one added; its wire takes %.1f ps at SS, where it took %.1f to the pin" \
        [$inst getName] $wire_after $wire_before]
    }
  }

  # TT and FF are the arrivals sessions' figures, from before this round,
  # moved by what this session moves at SS, scaled by the ratio of the
  # BUFx12 delays at the two corners.
  foreach corner {TT FF} {
    set file $run_dir/8_eco_arrivals_$corner.tcl
    if {![file exists $file]} {
      error "balance: no arrivals of $corner in $file"
    }
    source $file
    set start($corner) $arrivals($corner)
  }
  set corners {SS TT FF}
  proc predicted {corner} {
    global start step top_before partitions wire_shifts
    set now [corner_arrivals SS]
    set scale [expr {[dict get $start($corner) step] / $step}]
    set result [dict create top [expr {[dict get $start($corner) top] + $scale * ([dict get $now top] - $top_before)}]]
    foreach inst $partitions {
      set name [$inst getName]
      set shift [expr {[dict get $now partition $name] - [dict get $start(SS) partition $name]}]
      set wire 0.0
      if {[dict exists $wire_shifts $name]} {
        set wire [dict get $wire_shifts $name]
      }
      dict set result partition $name [expr {[dict get $start($corner) partition $name] + $scale * ($shift - $wire) + $wire}]
    }
    return $result
  }

  # Steps at SS, each from a trial buffer that stays: a root buffer, and a
  # pad at the earliest partition
  set before [corner_arrivals SS]
  change_root $block 1
  set after [corner_arrivals SS]
  set root_step [expr {[dict get $after top] - [dict get $before top]}]
  set earliest [lindex [lsort -real -index 1 [lmap inst $partitions {
    list $inst [dict get $after partition [$inst getName]]}]] 0 0]
  change_pads $earliest 1
  set pad_step [expr {[dict get [corner_arrivals SS] partition [$earliest getName]]
    - [dict get $after partition [$earliest getName]]}]
  puts [format "balance: trial buffers at SS, root %.1f ps, pad at %s %.1f ps" $root_step [$earliest getName] $pad_step]

  # Root buffers and pads, added or taken out: the fewest changes that
  # keep every partition's flops within 20 ps of the top's registers at
  # SS, TT and FF (10 ps under the limit for what the views do not show),
  # else the smallest widest gap. The second pass corrects the first with
  # the steps that its buffers really made, by one buffer each at most.
  set target 20.0
  proc key_less {a b} {
    foreach x $a y $b {
      if {$x < $y - 0.05} {
        return 1
      }
      if {$x > $y + 0.05} {
        return 0
      }
    }
    return 0
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach corner $corners {
      set expected($corner) [predicted $corner]
    }
    set reach [expr {$pass == 1 ? 4 : 1}]
    set best ""
    for {set root [expr {max(-$reach, 2 - [llength [root_chain $block]])}]} {$root <= $reach} {incr root} {
      set worst 0.0
      set changes [expr {abs($root)}]
      set choice {}
      foreach inst $partitions {
        set name [$inst getName]
        set pick ""
        for {set pads [expr {max(-$reach, 1 - [partition_pads $inst])}]} {$pads <= $reach} {incr pads} {
          set gap 0.0
          foreach corner $corners {
            set scale [expr {[dict get $start($corner) step] / $step}]
            set gap [expr {max($gap, abs([dict get $expected($corner) partition $name] + $pads * $scale * $pad_step
              - [dict get $expected($corner) top] - $root * $scale * $root_step))}]
          }
          set key [list [expr {$gap > $target ? $gap : 0.0}] [expr {abs($pads)}] $gap]
          if {$pick eq "" || [key_less $key [lindex $pick 1]]} {
            set pick [list $pads $key]
          }
        }
        dict set choice $name [lindex $pick 0]
        set worst [expr {max($worst, [lindex $pick 1 2])}]
        incr changes [lindex $pick 1 1]
      }
      set key [list [expr {$worst > $target ? $worst : 0.0}] $changes $worst]
      if {$best eq "" || [key_less $key [lindex $best 1]]} {
        set best [list $root $key $choice]
      }
    }
    lassign $best buffers key pad_choice
    puts [format "balance: pass %d, %+d root buffers, pads %s: widest gap over SS, TT and FF %.1f ps" \
      $pass $buffers $pad_choice [lindex $key 2]]

    set before [corner_arrivals SS]
    change_root $block $buffers
    foreach inst $partitions {
      change_pads $inst [dict get $pad_choice [$inst getName]]
    }
    set after [corner_arrivals SS]
    if {$buffers != 0} {
      set root_step [expr {([dict get $after top] - [dict get $before top]) / $buffers}]
    }
    set shifts {}
    foreach inst $partitions {
      set name [$inst getName]
      set pads [dict get $pad_choice $name]
      if {$pads != 0} {
        lappend shifts [expr {([dict get $after partition $name] - [dict get $before partition $name]) / $pads}]
      }
    }
    if {[llength $shifts]} {
      set pad_step [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
    }
    puts [format "balance: pass %d made at SS, root step %.1f ps, pad step %.1f ps" $pass $root_step $pad_step]
  }
  foreach corner $corners {
    set final [predicted $corner]
    puts [format "balance: %s, top %.1f ps, partitions %s" $corner [dict get $final top] \
      [join [lmap inst $partitions {format "%s %+.1f" [$inst getName] \
        [expr {[dict get $final partition [$inst getName]] - [dict get $final top]}]}] ", "]]
  }
  file delete $wire_file
}

if {$round_corner eq "SS"} {
  # Weak cells, which synthesis leaves out too, are not a repair at SS: the
  # wire buffer that broke P21's slew limit was an HB1xp67.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7_* */*xp*_ASAP7_*}]
  # scan_en is constant in func, where repair would leave its tree alone,
  # so it switches for the electrical repair only.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 80
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -max_utilization 80
} else {
  # 15 ps above zero: the last round's hold at a partition scan input was
  # +5.1 ps on global-route parasitics and -4.3 ps extracted.
  repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -max_utilization 80
  # Hold buffers start at their driver. Left at the load, the partition's
  # stood at an SRAM's pin edge, where detailed routing kept 31 shorts.
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $inst setLocation {*}[lrange [$iterm getAvgXY] 1 2]
      }
    }
  }
}

# Only new and resized cells move, a site clear of their neighbours. Hold
# buffers legalized against a partition flop left its scan input without an
# access point (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set moved [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
set_placement_padding -instances [lmap inst $moved {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

check_slvt_share
write_stage 8_eco
