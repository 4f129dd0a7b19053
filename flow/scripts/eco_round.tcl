# Repair rounds on the routed level, after the Vt swaps of eco.tcl, with
# incremental global and detailed routing, one corner a session
# (ECO_ROUND_CORNER, the round's number in ECO_ROUND): SS mends slew and
# setup by sizing and buffering, FF mends hold with hold buffers.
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

set ::env(SDC_MODE) func
set round_corner $::env(ECO_ROUND_CORNER)
set round_name 8_eco_round_$::env(ECO_ROUND)_$round_corner
set ::env(LIB_CORNER) $round_corner
unset -nocomplain ::env(LIB_CORNERS)
source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/8_eco.odb
source $platform_dir/setRC.tcl
# The parasitics that the last ECO session extracted from this database,
# read ahead of the SDC: the port budgets count from the registers' mean
# clock arrival, which the SDC measures as it is read. Read the other way
# round, the mean came out 17 ps early at FF and the partition pins' hold
# 17 ps worse than sign-off's (-21.6 against -4.3 ps).
read_spef $run_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_timing ${round_name}_before

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock balance, on extracted parasitics
# On P12's routed database, placement parasitics read the top's tree 65 ps
# later than extraction did, and global-route parasitics 43 ps, so the
# balance is set here, in the first round, with a BUFx12 (23 ps at SS) as
# its step:
# - Port registers: a register on a port path that is clocked more than
#   0.75 of the port skew limit before its clock's mean gets its clock
#   driver delayed. P14 clocked two notice-queue port registers 65.1 ps
#   before the mean (limit 58.8), on a leaf beside its branch buffer.
# - The top's own tree: buffers at its root, added or taken out, bring the
#   top's registers to the partitions' mean.
# - Each partition: pads at its clock pin, added or taken out, bring its
#   flops to the top's registers. P14's partitions' flops came out 36 ps
#   apart at SS, where the balance allows 30.
# All of them are judged on this session's arrivals: a buffer shifts all
# that lie behind it alike.
if {[info exists ::env(PARTITIONS)] && $::env(ECO_ROUND) == 1} {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
  set step 23.0
  set dbu [$block getDbUnitsPerMicron]
  set period [expr {[get_property [get_clocks clk] period]}]
  set early_limit [expr {0.75 * 0.05 * $period}]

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
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [get_pins [string map {\\ {}} $key]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name clkbuf_port_delay_eco_$port_delays -net_name clknet_port_delay_eco_$port_delays
      incr port_delays
    }
    puts [format "balance: %s delayed by %d steps: port register %s was %.1f ps before its clock's mean" \
      $key $needed $earliest_name [expr {-$earliest}]]
  }

  # The top's own tree against the partitions' mean
  set top [mean_register_arrival]
  set partitions [partition_instances]
  set arrivals [lmap inst $partitions {partition_flop_arrival $inst}]
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $top}]
  set buffers [expr {round($late / $step)}]
  puts [format "balance: partitions' flops %.1f ps after the top's registers, %+d root buffers" $late $buffers]
  for {set added 0} {$added < $buffers} {incr added} {
    set root [top_tree_root_net]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
      }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]] \
      -buffer_name clkbuf_top_delay_eco_$added -net_name clknet_top_delay_eco_$added
  }
  # A buffer comes out of the delay by joining its output's loads to its
  # input net.
  for {set removed 0} {$removed < -$buffers} {incr removed} {
    set root [top_tree_root_net]
    set buffer ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match clkbuf_top_delay_* [$buffer getName]]} {
      error "balance: no delay buffer left at the root of the top's tree"
    }
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$root getITerms] {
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
    odb::dbNet_destroy $root
  }
  set top [expr {$top + $buffers * $step}]

  # Each partition against the top's registers
  foreach inst $partitions arrival $arrivals {
    set pads [expr {round(($top - $arrival) / $step)}]
    set clock_iterm [$inst findITerm clk]
    for {set added 0} {$added < $pads} {incr added} {
      lassign [lrange [$clock_iterm getAvgXY] 1 2] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list [get_pins [$inst getName]/clk]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 3.0}]] \
        -buffer_name clkbuf_partition_pad_eco_[$inst getName] -net_name clknet_partition_pad_eco_[$inst getName]
    }
    for {set removed 0} {$removed < -$pads} {incr removed} {
      set pin_net [$clock_iterm getNet]
      set buffer ""
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match clkbuf_partition_pad_* [$buffer getName]]
          || [llength [$pin_net getITerms]] != 2} {
        puts "balance: no pad left at [$inst getName]/clk to take out"
        break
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
    }
    puts [format "balance: %s flops at %.1f ps against the top's %.1f ps, %+d pads" \
      [$inst getName] $arrival $top $pads]
  }
}

if {$round_corner eq "SS"} {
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
# Nets whose pin the router found without an access point in an earlier
# attempt of this round are routed again from scratch.
set reroute_file $run_dir/${round_name}.reroute
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  foreach net_name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco_round: no net $net_name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_round: routing $net_name again from scratch"
  }
  close $channel
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_timing ${round_name}_grt

# The router can stop on a pin of an untouched net that it finds without
# an access point (DRT-1231 on a scan input or scan enable, nowhere near the
# new cells). Routing that net again in the same session turned into a full
# reroute that kept 31 shorts (P11, P14), so the net is written down and the
# session ends with code 3, and the stage runs the round again from its
# database, with that net's wires destroyed before routing.
if {[catch {detailed_route -output_drc $run_dir/reports/${round_name}.drc.rpt -verbose 1} message]} {
  # The error carries only its code, and the pin stands in the stage's log.
  set found ""
  if {[info exists ::env(STAGE_LOG)] && [file readable $::env(STAGE_LOG)]} {
    set channel [open $::env(STAGE_LOG)]
    set found [lrange [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $channel]] end-2 end]
    close $channel
  }
  if {[llength $found] != 3} {
    error $message
  }
  lassign $found -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set channel [open $reroute_file a]
  puts $channel [$net getName]
  close $channel
  puts "eco_round: $inst_name/$pin_name had no access point; [$net getName] goes to $reroute_file"
  exit 3
}

set fillers {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

# The router's own markers, none allowed
set markers 0
if {[file exists $run_dir/reports/${round_name}.drc.rpt]} {
  set channel [open $run_dir/reports/${round_name}.drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "eco_round $::env(ECO_ROUND) $round_corner: $markers router markers"
if {$markers > 0} {
  error "the $round_corner round's detailed route left $markers markers"
}
check_slvt_share
write_stage 8_eco
# The next session's parasitics, from this database as written
extract_routed_parasitics $run_dir/8_eco.spef
