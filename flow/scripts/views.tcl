# Abstract LEF and one corner's Liberty of the routed partition

set corner $::env(VIEW_CORNER)
set ::env(LIB_CORNER) [dict get {slow SS typical TT fast FF} $corner]
# Without driving cells, because write_timing_model would add the clock
# port's driver to every arc.
set ::env(SDC_NO_DRIVERS) 1

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $run_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $run_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/$design.lef
}
