# Final database and DEF, parasitics, then timing of each sign-off mode at
# each corner (FINAL_PHASE=timing, one corner and mode a session)

set phase write
if {[info exists ::env(FINAL_PHASE)]} {
  set phase $::env(FINAL_PHASE)
}
if {$phase eq "timing"} {
  set ::env(LIB_ICG_UNCONDITIONAL) 1
}
source $::env(FLOW_SCRIPTS)/load.tcl

# With several corners loaded, a generated clock's latency up to its gate
# mixes them, and P23's final report read -38.5 ps of setup at SS and
# -230.8 ps of hold at FF on a top that sign-off passed. A session a corner
# and mode, with the parasitics ahead of the SDC, times as sign-off does.
if {$phase eq "timing"} {
  set corner $::env(LIB_CORNER)
  set mode $::env(SDC_MODE)
  read_db $run_dir/final.odb
  read_spef $run_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set report $run_dir/reports/final_${mode}_$corner.timing.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "final: %s %s setup wns %.1f ps, tns %.2f ns, hold wns %.1f ps" $mode $corner $setup $tns $hold]
  puts $line
  set out [open $run_dir/reports/final_${mode}_$corner.summary w]
  puts $out $line
  close $out

  if {$mode eq "func" && $corner eq "SS"} {
    report_clock_skew > $run_dir/reports/final.skew.rpt
    report_clock_latency > $run_dir/reports/final.latency.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/final.electrical.rpt
  }
  exit
}

read_db $run_dir/8_eco.odb
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of a grid that reaches them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
write_db $run_dir/final.odb
write_def $run_dir/final.def

# Netlist without the cells that have no signal pin (taps, decaps, fillers)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $run_dir/final.v

extract_routed_parasitics $run_dir/final.spef
