# Partition clock pins, sourced by cts.tcl once the top's tree is built
#
# A partition's registers sit behind its own tree, so its clock pin must see
# the edge earlier than the top's registers by that tree's mean insertion
# delay, which the views stage writes beside the partition's slow view. Each pin gets a repeater chain of its
# own from the clock port. Where the chains arrive later than that, the top's
# own tree is delayed at its root, and the earlier chains are padded to the
# latest.

set repeater BUFx12_ASAP7_75t_L
set repeater_pitch 120.0

source $::env(FLOW_SCRIPTS)/clock_balance.tcl

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [lrange [$clock_port getFirstPinLocation] 1 2] port_x port_y
set port_x [microns $port_x]
set port_y [microns $port_y]

# The top tree's own root, before any chain joins the port's net
set tree_loads [lmap iterm [$port_net getITerms] {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}]

# Chains
# Up from the port, then along the foot of the partitions to the pin, with
# a repeater every repeater_pitch um.
set chains {}
set index 0
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set target [expr {[mean_register_arrival] - [view_register_arrival $::env(PARTITION_VIEWS)/[[$inst getMaster] getName]_slow.lib]}]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [expr {[microns $pin_y] - 3.0}]
  set path_length [expr {abs($pin_y - $port_y) + abs($pin_x - $port_x)}]
  set count [expr {max(1, int(ceil($path_length / $repeater_pitch)))}]

  set previous $port_net
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$path_length * ($step - 0.5) / $count}]
    set rise [expr {abs($pin_y - $port_y)}]
    if {$along <= $rise} {
      set x $port_x
      set y [expr {$port_y + $along}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - $rise)}]
      set y $pin_y
    }
    set name clkbuf_partition_${index}_$step
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repeater] $name]
    set net [odb::dbNet_create $block clknet_partition_${index}_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
  lappend chains [list $inst $target $previous]
  incr index
}
detailed_placement
estimate_parasitics -placement

proc chain_lateness {chains} {
  set worst -1e9
  foreach chain $chains {
    lassign $chain inst target
    set arrival [rise_arrival [get_pins [$inst getName]/clk]]
    set worst [expr {max($worst, $arrival - ([mean_register_arrival] - ($::mean_at_start - $target)))}]
  }
  return $worst
}

# Top tree delay
# Buffers go in at the root of the top's own tree one at a time until the
# latest chain is no longer late.
set ::mean_at_start [mean_register_arrival]
set delays 0
while {[chain_lateness $chains] > 0 && $delays < 12} {
  insert_buffer -buffer_cell $repeater -load_pins $tree_loads -location [list $port_x [expr {$port_y + 2.0}]] \
    -buffer_name clkbuf_top_delay_$delays -net_name clknet_top_delay_$delays
  detailed_placement
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d buffers delay the top's tree, registers' mean %.1f ps" $delays [mean_register_arrival]]

# Padding of the earlier chains, one repeater at a time beside the pin
set mean [mean_register_arrival]
foreach chain $chains {
  lassign $chain inst target last_net
  set target [expr {$mean - ($::mean_at_start - $target)}]
  set pin [get_pins [$inst getName]/clk]
  set pads 0
  while {$target - [rise_arrival $pin] > 20 && $pads < 10} {
    lassign [lrange [[$inst findITerm clk] getAvgXY] 1 2] x y
    insert_buffer -buffer_cell $repeater -load_pins [list $pin] \
      -location [list [microns $x] [expr {[microns $y] - 3.0}]] \
      -buffer_name clkbuf_partition_pad_[$inst getName]_$pads -net_name clknet_partition_pad_[$inst getName]_$pads
    detailed_placement
    estimate_parasitics -placement
    incr pads
  }
  puts [format "cts: %s clock pin at %.1f ps for a target of %.1f ps (%d pads)" [$inst getName] \
    [rise_arrival $pin] $target $pads]
}
