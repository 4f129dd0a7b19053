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

# Mean clock arrival at a partition's registers from its clock pin, which
# the views stage writes beside each view (NAME_CORNER.clock)
proc view_register_arrival {lib_file} {
  set clock_file [string map {.lib .clock} $lib_file]
  set channel [open $clock_file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_register_arrival_ps ([0-9.]+)} $text -> delay]} {
    error "no mean_register_arrival_ps in $clock_file"
  }
  return $delay
}

# A pin's rising clock arrival, midway between its early and its late
# arrival, as signoff counts clock arrivals for port skew (its mean on P14's
# top at SS, 529.1 ps, is the mean of these; the late arrivals alone gave
# 576.9 ps)
proc rise_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Mean arrival at the top's own registers, clock gates, macros and the
# spare flops (clock pins tied) aside
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [string match spare_* [$inst getName]]} {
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
# the mean arrival at its registers at the slow corner
proc mean_partition_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(PARTITIONS) [$master getName]] < 0} {
      continue
    }
    set lib $::env(PARTITION_VIEWS)/[$master getName]_slow.lib
    set total [expr {$total + [rise_arrival [get_pins [$inst getName]/clk]] + [view_register_arrival $lib]}]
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

# Mean arrival at the flops of one partition instance
proc partition_flop_arrival {inst} {
  set lib $::env(PARTITION_VIEWS)/[[$inst getMaster] getName]_slow.lib
  return [expr {[rise_arrival [get_pins [$inst getName]/clk]] + [view_register_arrival $lib]}]
}

# Placed partitions, in name order
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $::env(PARTITIONS) [$master getName]] >= 0} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no partition of PARTITIONS placed"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The instance that drives a pin's net, and that driver's clock input
proc clock_driver_input {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      foreach name {A CLK} {
        set input [$driver findITerm $name]
        if {$input ne "NULL"} {
          return $input
        }
      }
      error "no clock input found on [$driver getName]"
    }
  }
  error "net [$net getName] has no driving instance"
}

# Registers on the top's port paths, each with its clock: from every input
# but the clock, the resets and scan_en, and to every output (P14's port
# skew miss was on the last register of a scan chain, whose output port is
# timed in func)
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n rst_ctl_n scan_en}} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set block [ord::get_db_block]
  set found {}
  foreach {side ports} [list to $inputs from $outputs] {
    if {$side eq "to"} {
      set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 50 \
        -unique_paths_to_endpoint]
    }
    foreach end $ends {
      if {$side eq "to"} {
        set pin [get_property $end endpoint]
        set clock [get_property $end endpoint_clock]
      } else {
        set pin [get_property $end startpoint]
        set clock [get_property $end startpoint_clock]
      }
      if {$clock eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] [get_name $clock]
    }
  }
  return $found
}

# Mean arrival at the top's own registers of one clock, clock gates and
# macros aside
proc mean_clock_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no registers of $clock to take a mean clock arrival from"
  }
  return [expr {$total / $count}]
}
