# imsic_top constraints (ps, fF)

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

# Core clock
if {$timing_mode eq "func"} {
  create_clock -name clk -period 1176 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}

# Control clock
# ctl_clk is clk gated on alternate cycles by the divider's clock gate, so it
# is defined on the gate's output with the core edges it passes. In shift the
# gate's test enable holds it open and ctl_clk follows clk.
set divider_gate [get_pins u_clk_div.u_gate.u_icg/GCLK]
if {$timing_mode eq "func"} {
  create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $divider_gate
} else {
  create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 $divider_gate
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en selects the scan path of every flop and opens every clock gate,
# so it is held at 0 in functional timing and at 1 in shift timing.
if {$mode ne "flow"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # Left free in the flow, scan_en is still static in both modes, and its
  # wire into a partition's scan-enable tree cannot meet a core cycle.
  set_false_path -from [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram views are typical-only, so paths through the tables carry 10%.
set tables [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $tables
set_timing_derate -cell_delay -late 1.10 $tables

# Port groups
set msi_inputs [get_ports -filter "direction == input" msi_*]
set msi_outputs [get_ports -filter "direction == output" msi_*]
set ctl_inputs [get_ports -filter "direction == input" ctl_*]
set ctl_outputs [get_ports -filter "direction == output" ctl_*]
set cluster_inputs [get_ports -filter "direction == input" cluster*]
set cluster_outputs [get_ports -filter "direction == output" cluster*]
set other_inputs [get_ports {scan_en scan_in[*]}]
set other_outputs [get_ports {clk_div_phase hyp_irq scan_out[*]}]

# Drivers and loads
# The cluster ports drive the adjacent hart clusters, which load them less
# than the fabric does, except in shift where every port sees the tester's load.
set_load 10 [concat $msi_outputs $ctl_outputs $other_outputs]
set_load [expr {$timing_mode eq "func" ? 4 : 10}] $cluster_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival ctl_clk]
if {$timing_mode eq "func"} {
  set msi_budget 640
  set cluster_budget 470
  set ctl_budget 1060
  set other_budget 640
} else {
  set msi_budget 3000
  set cluster_budget 3000
  set ctl_budget 3000
  set other_budget 3000
}

# MSI ingress, AXI4 write from the I/O fabric across the die
set_input_delay {*}$core_outside -max $msi_budget $msi_inputs
set_input_delay {*}$core_outside -min 0 $msi_inputs
set_output_delay {*}$core_outside -max $msi_budget $msi_outputs
set_output_delay {*}$core_outside -min 0 $msi_outputs

# Hart clusters, adjacent to the north edge
set_input_delay {*}$core_outside -max $cluster_budget $cluster_inputs
set_input_delay {*}$core_outside -min 0 $cluster_inputs
set_output_delay {*}$core_outside -max $cluster_budget $cluster_outputs
set_output_delay {*}$core_outside -min 0 $cluster_outputs

# AXI4-Lite control port, sampled and driven on ctl_clk
set_input_delay {*}$ctl_outside -max $ctl_budget $ctl_inputs
set_input_delay {*}$ctl_outside -min 0 $ctl_inputs
set_output_delay {*}$ctl_outside -max $ctl_budget $ctl_outputs
set_output_delay {*}$ctl_outside -min 0 $ctl_outputs

# Scan, phase and hypervisor line
set_input_delay {*}$core_outside -max $other_budget $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max $other_budget $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs

# Resets
# rst_n and rst_ctl_n are asynchronous at the pins and reach only reset
# synchronizers, here and in the partitions, so their wires get a bound of
# their own and no removal check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_n rst_ctl_n}]
