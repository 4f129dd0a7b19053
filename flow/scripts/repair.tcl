# Electrical and setup repair after placement, LVT first, then SLVT within its share

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_2_spares

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Port buffers
# Every port that switches meets one buffer at its pin, so that what a port
# drives or loads does not hang on the logic behind it. buffer_ports runs
# after scan stitching, so that the scan outputs have theirs too, and a port
# that it leaves out gets one of the same kind.
source $::env(FLOW_SCRIPTS)/port_nets.tcl
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set missing [unbuffered_ports]
foreach name $missing {
  buffer_port [[ord::get_db_block] findBTerm $name]
}
puts "repair: [llength $missing] ports buffered after buffer_ports: $missing"
set missing [unbuffered_ports]
if {[llength $missing]} {
  error "ports without a buffer: $missing"
}

# Slew, capacitance and fanout
# Placement parasitics read routed wires short: a repair buffer of the
# partition with 79 loads reached 326 ps at its far end once routed (limit
# 320). Repair aims 20% inside the slew and capacitance limits and splits
# nets of more than 32 loads.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 80

# Setup in LVT
# Repair aims 20 ps above zero, because legalization took back 8 to 9 ps
# of it on the partition.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 80
report_stage_timing 5_3_repair_lvt

# Setup with SLVT
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 80

# SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "repair: %d of %d cells in SLVT (%.1f%%)" $slvt $cells $share]
if {$share > $::env(SLVT_MAX_PERCENT)} {
  error [format "SLVT share %.1f%% is above %s%%" $share $::env(SLVT_MAX_PERCENT)]
}

report_stage_timing 5_3_repair
write_stage 5_3_repair
