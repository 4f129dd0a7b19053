# Detailed routing of the level once, after its repair rounds
# (eco_round.tcl), with fillers, the router's markers and the extraction
# that the final stage reads.
#
# The router can stop on a pin of an untouched net that it finds without
# an access point (DRT-1231 on a scan input or scan enable, nowhere near the
# new cells). Routing that net again in the same session turned into a full
# reroute that kept 31 shorts (P11, P14), so the net is written down and the
# session ends with code 3, and the stage runs the session again from the
# rounds' database, with that net's wires destroyed before routing.

set ::env(SDC_MODE) func
source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/8_eco.odb
set block [ord::get_db_block]
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set reroute_file $run_dir/8_eco_route.reroute
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  foreach net_name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco_route: no net $net_name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: routing $net_name again from scratch"
  }
  close $channel
}

set drc_report $run_dir/reports/8_eco_route.drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  # The error carries only its code, and the pin stands in the stage's log.
  set found ""
  if {[info exists ::env(STAGE_LOG)] && [file readable $::env(STAGE_LOG)]} {
    set channel [open $::env(STAGE_LOG)]
    set found [lrange [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $channel]] end-2 end]
    close $channel
  }
  if {[llength $found] != 3} {
    error $message
  }
  lassign $found -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set channel [open $reroute_file a]
  puts $channel [$net getName]
  close $channel
  puts "eco_route: $inst_name/$pin_name had no access point; [$net getName] goes to $reroute_file"
  exit 3
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    check_antennas -report_file $run_dir/reports/8_eco_route.antenna.rpt
    break
  }
}

set fillers {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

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
puts "eco_route: $markers router markers"
if {$markers > 0} {
  error "the ECO's detailed route left $markers markers, see $drc_report"
}
check_slvt_share
write_stage 8_eco

# The final stage's parasitics, from this database as written, and its
# timing at every loaded corner
source $platform_dir/setRC.tcl
extract_routed_parasitics $run_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_timing 8_eco
