# Final database, DEF and netlist, then extracted timing at every corner

source $::env(FLOW_SCRIPTS)/load.tcl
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

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_routed_parasitics $run_dir/final.spef

report_corner_timing final
report_clock_skew > $run_dir/reports/final.skew.rpt
report_clock_latency > $run_dir/reports/final.latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/final.electrical.rpt
report_design_area >> $run_dir/reports/final.summary
