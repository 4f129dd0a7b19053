# Setup and hold repair after the clock tree, at the corners of
# LIB_CORNERS, from the tree's database or from REPAIR_FROM's

source $::env(FLOW_SCRIPTS)/load.tcl
set repair_from 6_1_cts
if {[info exists ::env(REPAIR_FROM)]} {
  set repair_from $::env(REPAIR_FROM)
}
read_db $run_dir/$repair_from.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# North feed-throughs
# A net from a port straight down to the partition pin under it takes no
# buffer: one would land in a channel 30 um away, and its wires would have to
# cross the partition, where only M7 is open. The mark stays in the database.
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] isBlock] && [[[lindex $iterms 0] getBBox] yMax] >= [[$inst getBBox] yMax]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "cts_repair: $kept feed-through nets kept free of buffers"

repair_design -max_utilization 80
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80

# Scan inputs short of hold
# Hold repair buffers a flop's output net as a whole, so a scan input that
# shares it with logic delays that logic too. With SCAN_HOLD_SPLIT, each such
# scan input first gets a net of its own.
if {[info exists ::env(SCAN_HOLD_SPLIT)]} {
  set split 0
  foreach pin [get_pins -hierarchical */SI] {
    if {[get_property $pin slack_min] >= $::env(HOLD_MARGIN)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    # Without names of our own, insert_buffer crashes in the partition
    # (signal 11 in makeNewInstName).
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name scan_split_$split -net_name scan_split_net_$split
    incr split
  }
  puts "cts_repair: $split scan inputs given a net of their own"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 80
check_slvt_share

# Buffers on nets between partition pins start inside a partition, far from
# any row, so the legalizer may move cells further than its default.
detailed_placement -max_displacement {2000 600}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 6_2_cts_repair
write_stage 6_2_cts_repair
