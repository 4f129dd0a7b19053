# Global placement, timing driven, with the pins and macros fixed

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 4_scan

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1

report_stage_timing 5_1_place
write_stage 5_1_place
