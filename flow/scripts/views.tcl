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

# Mean clock arrival at the partition's registers from its clock pin, as the
# top's clock balance counts it (clock_balance.tcl: midway between the early
# and the late arrival, derated as the SDC derates, as signoff counts port
# skew). The model's max_clock_tree_path is the latest register, late
# derated, 14.5 ps after the late mean at SS on P13, and the top balanced to
# it left the partitions' flops 34.5 ps from the top's at SS in P14's flat
# timing, where the balance allows 30.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  # Spare flops have their clock pins tied.
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6 || ![string is double -strict $early] || abs($early) > 1e6} {
    error "register clock pin [get_full_name $pin] has no rising clock arrival"
  }
  set arrival [expr {($late + $early) / 2.0}]
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "no registers to take the mean clock arrival from"
}
set channel [open $run_dir/${design}_$corner.clock w]
puts $channel [format "mean_register_arrival_ps %.3f" [expr {$total / $count}]]
puts $channel "registers $count"
close $channel

# The inputs' setup and hold constraints against the clock pin, derated as
# the SDC derates (the model's are not, and the top derates no constraint),
# without uncertainty, which the top adds: from the worst path from each
# input, the data path's delay against the capturing clock's and the
# library's setup or hold time.
proc path_delay_from_port {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}
set channel [open $run_dir/${design}_$corner.inputs.tsv w]
# (Each search frees the paths of the last, so each is read at once.)
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay max]
  if {[llength $ends] != 1} {
    continue
  }
  set end [lindex $ends 0]
  set setup [expr {[path_delay_from_port $end] + 1e12 * ([$end margin] - [$end target_clk_delay])}]
  # An input without hold paths (the reset, false for hold) gets none.
  set ends [find_timing_paths -from $port -path_delay min]
  set hold none
  if {[llength $ends] == 1} {
    set end [lindex $ends 0]
    set hold [format %.3f [expr {1e12 * ([$end target_clk_delay] + [$end margin]) - [path_delay_from_port $end]}]]
  }
  puts $channel [format "%s\t%.3f\t%s" [get_full_name $port] $setup $hold]
}
close $channel

# The model is written without the SDC's derates: with them, its arcs
# matched neither the derated nor the plain timing (cfg_req_ready at FF
# 265.9 ps against 285.0 derated and 273.0 plain), and the top derates the
# partition's arcs as it derates its own cells. The SRAMs' 10% stays whole
# once the top's 5% comes on top.
unset_timing_derate
set_timing_derate -cell_delay -early [expr {0.90 / 0.95}] [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late [expr {1.10 / 1.05}] [get_lib_cells */fakeram_256x128]

write_timing_model -library_name ${design}_$corner -cell_name $design $run_dir/${design}_$corner.model.lib

# The model's one arc per output comes from the latest path to it, and the
# top would read hold from it as if the earliest path were as late. The
# earliest path's arrival is written beside it, and early_arcs.py writes the
# view, with the derated input constraints, and an early view whose arcs
# come from the earliest paths, which the top's flow reads for hold. (Two
# parallel arcs in one view do not serve: OpenSTA kept the first.)
set shifts_file $run_dir/${design}_$corner.outputs.tsv
set channel [open $shifts_file w]
foreach port [all_outputs] {
  set arrivals {}
  foreach min_max {max min} {
    set ends [find_timing_paths -to $port -path_delay $min_max]
    if {[llength $ends] == 1} {
      lappend arrivals [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
    }
  }
  if {[llength $arrivals] == 2} {
    puts $channel [format "%s\t%.3f\t%.3f" [get_full_name $port] {*}$arrivals]
  } elseif {[llength $arrivals] == 1} {
    error "[get_full_name $port] has a path for one of setup and hold only"
  }
}
close $channel
exec python3 $::env(FLOW_SCRIPTS)/early_arcs.py $run_dir/${design}_$corner.model.lib $shifts_file \
  $run_dir/${design}_$corner.inputs.tsv $run_dir/${design}_$corner.lib $run_dir/${design}_${corner}_early.lib >@ stdout
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/$design.lef
}
