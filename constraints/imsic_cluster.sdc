# imsic_cluster constraints (ps, fF)

set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift flow}} {
  error "SDC_MODE must be func, shift or flow, not $mode"
}
# The implementation flow times the functional clocks with scan_en left
# free, so that repair buffers scan_en and fixes hold on the shift paths and
# through the clock gates' test enables; sign-off's modes hold it constant.
set timing_mode [expr {$mode eq "shift" ? "shift" : "func"}]

# Clock
if {$timing_mode eq "func"} {
  create_clock -name clk -period 1176 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en selects the scan path of every flop and opens every clock gate,
# so it is held at 0 in functional timing and at 1 in shift timing.
if {$mode ne "flow"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical-only, so paths through the macros carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_n"} {
    lappend data_inputs $port
  }
}
set_load 4 [all_outputs]
# Abstract views are written without driving cells, because write_timing_model
# would add the clock port's driver to every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# Every port is registered at the pin, and the top's wire to it is short.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset
# rst_n is asynchronous at the pin and reaches only the reset synchronizer,
# so its wire gets a bound of its own and no removal check.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
