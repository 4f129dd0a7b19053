# ECO round on the routed level: extracted timing at the corners of
# LIB_CORNERS, setup mended by threshold voltage, and what still misses
# repaired with incremental routing. It starts from the routed database or
# from ECO_FROM's.

source $::env(FLOW_SCRIPTS)/load.tcl
set eco_from 7_3_drt
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
read_db $run_dir/$eco_from.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_routed_parasitics $run_dir/8_eco_before.spef
report_corner_timing 8_eco_before

# Setup by threshold voltage
# repair_timing on the routed partition stopped in its rebuild of global
# routes (RSZ-0074) and crashed without them, so setup is mended here by
# moving the cells of the worst path to their SLVT twins. A twin has the
# same footprint and pins, so no wire changes.
set db [ord::get_db]
set swapped 0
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
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  incr swapped $changed
}
puts "eco: $swapped cells moved to SLVT in $round rounds"
check_slvt_share

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: setup $setup ps and hold $hold ps met, no wire changes"
  write_stage 8_eco
  extract_routed_parasitics $run_dir/8_eco.spef
  report_corner_timing 8_eco
  exit
}

set block [ord::get_db_block]
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
if {[info exists ::env(GRT_LAYER_ADJUST)]} {
  foreach {layers value} $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layers $value
  }
}

# Cells before the repair, to find the nets that it touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_utilization 85
check_slvt_share
# Buffers on nets between partition pins start inside a partition, far from
# any row, so the legalizer may move cells further than its default.
detailed_placement -max_displacement {2000 600}

# Every net on a new, resized or moved cell loses its wires and is routed
# again from fresh guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set fillers {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

set drc_report $run_dir/reports/8_eco.drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_stage 8_eco

extract_routed_parasitics $run_dir/8_eco.spef
report_corner_timing 8_eco
