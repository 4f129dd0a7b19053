# Shared setup of every OpenROAD stage

set platform_dir $::env(PLATFORM_DIR)
set run_dir $::env(RUN_DIR)
set design $::env(DESIGN_NAME)

# Libraries at one corner, the slow one unless a stage asks for another.
# LIB_CORNERS names several (SS FF), each loaded as an analysis corner of
# its own.
source $platform_dir/liberty_suppressions.tcl
proc read_corner_libraries {lib_corner args} {
  global platform_dir
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]
      if {$group eq "SEQ" && [info exists ::env(LIB_ICG_UNCONDITIONAL)]} {
        set file [unconditional_icg $file]
      }
      read_liberty {*}$args $file
    }
  }
  # A partition's views come one corner a file, each with an early view
  # beside it whose clock-to-output arcs come from the earliest paths:
  # setup is read from the view, hold from the early one.
  set corner [dict get {SS slow TT typical FF fast} $lib_corner]
  foreach lib $::env(MACRO_LIBS) {
    set view [string map [list _slow.lib _$corner.lib] $lib]
    if {[info exists ::env(PARTITION_VIEWS)] && [string match $::env(PARTITION_VIEWS)/* $view]} {
      set early [string map [list _$corner.lib _${corner}_early.lib] $view]
      if {![file exists $early]} {
        error "no early view $early beside $view"
      }
      read_liberty {*}$args -max $view
      read_liberty {*}$args -min $early
    } else {
      read_liberty {*}$args $view
    }
  }
}
# The ICG's falling CLK to GCLK arc holds only when ENA + !ENA * SE, which
# scan_en at 1 in shift makes true, and OpenSTA then drops the arc that
# carries the rising edge, so no gated register is clocked. Sessions that
# time shift as sign-off does read a run-time copy without that condition.
proc unconditional_icg {file} {
  set folder $::env(PROJECT_ROOT)/build/liberty
  file mkdir $folder
  set copy $folder/[file tail $file]
  if {![file exists $copy]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "no conditional ICG arc in $file"
    }
    set temporary $copy.[pid]
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $copy
  }
  return $copy
}

if {[info exists ::env(LIB_CORNERS)]} {
  set corner_names {SS slow TT typical FF fast}
  define_corners {*}[lmap lib_corner $::env(LIB_CORNERS) {dict get $corner_names $lib_corner}]
  foreach lib_corner $::env(LIB_CORNERS) {
    read_corner_libraries $lib_corner -corner [dict get $corner_names $lib_corner]
  }
} else {
  set lib_corner SS
  if {[info exists ::env(LIB_CORNER)]} {
    set lib_corner $::env(LIB_CORNER)
  }
  read_corner_libraries $lib_corner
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

# SLVT share, held to the specification's limit
proc check_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells $share]
  if {$share > $::env(SLVT_MAX_PERCENT)} {
    error [format "SLVT share %.1f%% is above %s%%" $share $::env(SLVT_MAX_PERCENT)]
  }
}

# Setup and hold at every loaded corner, from the parasitics in place
proc report_corner_timing {name} {
  global run_dir
  set report $run_dir/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  set lines {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] / 1000.0}]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend lines [format "%s: %s setup wns %.1f ps, tns %.2f ns, hold wns %.1f ps" $name $corner $setup $tns $hold]
  }
  set out [open $run_dir/reports/$name.summary w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Extracted parasitics of a routed level, written to a SPEF and read back
# for every loaded corner (the kit has one set of rules for all of them)
proc extract_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
