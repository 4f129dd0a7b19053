# Shared setup of every OpenROAD stage

set platform_dir $::env(PLATFORM_DIR)
set run_dir $::env(RUN_DIR)
set design $::env(DESIGN_NAME)

# Libraries at one corner, the slow one unless a stage asks for another
set lib_corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set lib_corner $::env(LIB_CORNER)
}
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

proc read_stage {name} {
  global run_dir
  read_db $run_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Cells that a stage adds get their supplies before the database is written.
proc write_stage {name} {
  global run_dir
  global_connect
  file mkdir $run_dir/reports
  write_db $run_dir/$name.odb
}

# Setup slack at the slow corner, from placement parasitics
proc report_stage_timing {name} {
  global run_dir
  estimate_parasitics -placement
  set report $run_dir/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set line [format "%s: wns %.1f ps, tns %.1f ns" $name [sta::time_sta_ui $wns] [expr {[sta::time_sta_ui $tns] / 1000.0}]]
  puts $line
  set out [open $run_dir/reports/$name.summary w]
  puts $out $line
  close $out
}
