# ECO round on the routed level at the corners of LIB_CORNERS, from the
# routed database or from ECO_FROM's
#
# Setup is mended by moving the cells of the worst path to their SLVT twins,
# which have the same footprint and pins, so no wire changes. repair_timing
# was tried here first and stopped on the routed partition (RSZ-0074, a net
# whose global route reached 2 of its 38 pins, and a crash with incremental
# routing left out).
#
# Extraction rewrites the wires in the session's database and drops the
# router's patches, so the analysis session only writes the list of swaps,
# and a second session (ECO_PHASE = apply) makes them on the routed database
# as read from disk.

# The swaps are chosen in the functional mode that sign-off times. The flow
# mode times scan_en at the functional clock, which no sign-off mode does
# (both hold it constant), and its paths led the partition's routed setup
# by 96 ps, where a swap can no longer help: the loop would stop on them.
set ::env(SDC_MODE) func
source $::env(FLOW_SCRIPTS)/load.tcl
set eco_from 7_3_drt
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
set swap_file $run_dir/8_eco.swaps
read_db $run_dir/$eco_from.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Swaps
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "apply"} {
  set channel [open $swap_file]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
  }
  puts "eco: [llength $swaps] swaps applied"
  check_slvt_share
  write_stage 8_eco
  extract_routed_parasitics $run_dir/8_eco.spef
  report_corner_timing 8_eco
  exit
}

# Analysis
extract_routed_parasitics $run_dir/8_eco_before.spef
report_corner_timing 8_eco_before

set swaps {}
for {set round 0} {$round < 400} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq "" || [sta::time_sta_ui [$worst slack]] >= $::env(SETUP_MARGIN) / 2.0} {
    break
  }
  set changed 0
  foreach point [get_property $worst points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if {$inst eq "NULL" || ![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      lappend swaps [list [$inst getName] $twin]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco: [llength $swaps] cells moved to SLVT in $round rounds"
check_slvt_share

set channel [open $swap_file w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel

# What is left goes to the sign-off record, not to another repair.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after the swaps, setup %.1f ps and hold %.1f ps" $setup $hold]
