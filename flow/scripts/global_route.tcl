# Global route and antenna check

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/6_2_cts_repair.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# GRT_LAYER_ADJUST lists layer and capacity reduction pairs. Reserving more
# of M2 and M3 than of the layers above moves wires upward, where the first
# partition route left M4 to M6 at 12 to 27% use and crowded M2 and M3
# (47 and 53%), and detailed routing took 33 minutes an iteration.
set adjust {}
if {[info exists ::env(GRT_LAYER_ADJUST)]} {
  set adjust $::env(GRT_LAYER_ADJUST)
}
set_global_routing_layer_adjustment M2-$max_layer 0.25
foreach {layers value} $adjust {
  set_global_routing_layer_adjustment $layers $value
}

# Overflow stops the stage here, ahead of detailed routing.
set congestion $run_dir/reports/7_1_grt.congestion.rpt
global_route -congestion_report_file $congestion -verbose

# Slew and capacitance on the global routes
# Only electrical repair runs here, with the margins of placement; setup
# and hold wait for extracted parasitics in the ECO, because one timing
# repair on global-route parasitics took 26 minutes at this size.
estimate_parasitics -global_routing
global_route -start_incremental
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 80
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# Hold on the global routes
# The partition's hold at its SRAMs' inputs read +16.7 ps on placement
# parasitics and -14.0 ps once routed, where the routed SRAM clock came
# later than estimated; global-route parasitics read -7.7 ps. Only hold is
# repaired here, with the margin of the clock-tree stage. With a generated
# clock (the top's ctl_clk), this session's two corners mix its latency and
# hold repair would chase misses that sign-off does not see, so such a
# level leaves hold to its one-corner ECO rounds.
set generated 0
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    incr generated
  }
}
if {$generated == 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5 -max_utilization 80
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
report_corner_timing 7_1_grt

# Antennas
# ASAP7's technology LEF has no antenna rules, and check_antennas then
# spends minutes finding nothing, so it runs only where a layer has rules.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers == 0} {
  puts "antennas: no layer has antenna rules"
} elseif {[check_antennas -report_file $run_dir/reports/7_1_grt.antenna.rpt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $run_dir/reports/7_1_grt.antenna.rpt
}

write_stage 7_1_grt
