# Abstract LEF and one corner's Liberty of the placed partition

set corner $::env(VIEW_CORNER)
set ::env(LIB_CORNER) [dict get {slow SS typical TT fast FF} $corner]
# Without driving cells, because write_timing_model would add the clock
# port's driver to every arc.
set ::env(SDC_NO_DRIVERS) 1

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_4_detail_place
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $run_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/$design.lef
}
