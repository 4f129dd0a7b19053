# Clock arrivals across the partition boundary, shared by the clock-tree
# stage (partition_clock.tcl) and the global-route stage of the top

# A partition's own insertion delay, from its slow view
proc view_insertion_delay {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path in $lib_file"
  }
  return $delay
}

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival at the top's own registers, clock gates and macros aside
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no registers to take a mean clock arrival from"
  }
  return [expr {$total / $count}]
}

# Mean arrival at the partitions' flops: each partition's clock pin plus
# the insertion delay of its slow view
proc mean_partition_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(PARTITIONS) [$master getName]] < 0} {
      continue
    }
    set lib $::env(PARTITION_VIEWS)/[$master getName]_slow.lib
    set total [expr {$total + [rise_arrival [get_pins [$inst getName]/clk]] + [view_insertion_delay $lib]}]
    incr count
  }
  if {$count == 0} {
    error "no partition of PARTITIONS placed"
  }
  return [expr {$total / $count}]
}

# The net that the top's own tree hangs from: the clock port's net, or the
# output of the last of the delay buffers at its root
proc top_tree_root_net {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_top_delay_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}
