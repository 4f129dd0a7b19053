# Detailed route

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/7_2_fill.odb
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set drc_report $run_dir/reports/7_3_drt.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    check_antennas -report_file $run_dir/reports/7_3_drt.antenna.rpt
    break
  }
}

write_stage 7_3_drt

# The router's own markers, none allowed
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
set line "7_3_drt: $markers router markers"
puts $line
set out [open $run_dir/reports/7_3_drt.summary w]
puts $out $line
close $out
if {$markers > 0} {
  error "detailed route left $markers markers, see $drc_report"
}
