# imsic_cluster floorplan: outline, macros, keep-outs, pins and taps

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl

# Netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $run_dir/1_2_yosys.v
link_design $design
read_sdc $::env(SDC_FILE)
remove_buffers
source $::env(FLOW_SCRIPTS)/port_nets.tcl
separate_port_nets

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell area, with the scan flops that the scan stage swaps in
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
# The width is the plan's: four macros and two bank channels. The height
# gives the target utilization (cells over core less macros) once placement
# and repair have grown the netlist by PLACED_AREA_GROWTH.
set row_height 0.27
set site_width 0.054
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width $::env(DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin_x}]
set placed_area [expr {$cell_area * $::env(PLACED_AREA_GROWTH)}]
set core_area [expr {$placed_area / ($::env(CORE_UTILIZATION) / 100.0) + $macro_area}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Since the RTL freeze the outline is fixed by DIE_HEIGHT, and the derived
# height is only reported beside it.
if {[info exists ::env(DIE_HEIGHT)]} {
  puts [format "outline: derived die height %.3f um, fixed %.3f um" $die_height $::env(DIE_HEIGHT)]
  set die_height $::env(DIE_HEIGHT)
  set core_height [expr {$die_height - 2 * $margin_y}]
}
puts [format "outline: cells %.0f um2 (with scan flops), placed estimate %.0f um2, macros %.0f um2" \
  $cell_area $placed_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Two mirrored pairs on the south edge, west to east: pending 0 (MY), channel
# A, enable 0, pending 1 (MY), channel B, enable 1. Each bank's macros face
# their pins into the channel between them, where the bank's logic sits.
proc macro_of {macros bank role} {
  foreach inst $macros {
    if {[regexp {g_bank\\?\[(\d)\\?\]\..*u_(pending|enable)\.} [$inst getName] -> found_bank found_role]
        && $found_bank == $bank && $found_role eq $role} {
      return $inst
    }
  }
  error "no $role macro of bank $bank"
}
set pending0 [macro_of $macros 0 pending]
set enable0 [macro_of $macros 0 enable]
set pending1 [macro_of $macros 1 pending]
set enable1 [macro_of $macros 1 enable]

set macro_width [expr {double([[$pending0 getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$pending0 getMaster] getHeight]) / $dbu}]
set channel [expr {($core_width - 4 * $macro_width) / 2}]
# The macros' pins sit on the M4 track grid only when the origin is on it.
set macro_y [expr {ceil($margin_y / 0.048) * 0.048}]
set x_pending0 $margin_x
set x_enable0 [expr {$x_pending0 + $macro_width + $channel}]
set x_pending1 [expr {$x_enable0 + $macro_width}]
set x_enable1 [expr {$die_width - $margin_x - $macro_width}]
place_macro -macro_name [$pending0 getName] -location [list $x_pending0 $macro_y] -orientation MY
place_macro -macro_name [$enable0 getName] -location [list $x_enable0 $macro_y] -orientation R0
place_macro -macro_name [$pending1 getName] -location [list $x_pending1 $macro_y] -orientation MY
place_macro -macro_name [$enable1 getName] -location [list $x_enable1 $macro_y] -orientation R0
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
puts [format "macros: %.2f x %.2f um, channels %.2f um wide" $macro_width $macro_height $channel]

# Keep-outs
# Rows stop short of every macro, and a hard blockage over the same ring keeps
# global placement out of it too.
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

# Pins
# Hart request, response and lines on the north edge, in that order from
# west to east. MSI, clock, reset, scan enable and chains 0 to 2 at the mouth
# of channel A, and the configuration bus and chains 3 to 5 at channel B.
set north [concat [bit_sorted hart_req_*] [bit_sorted hart_rsp_*] [bit_sorted irq*]]
place_edge $north north $margin_x [expr {$die_width - $margin_x}]

set channel_a_low [expr {$x_pending0 + $macro_width + $halo_x}]
set channel_a_high [expr {$x_enable0 - $halo_x}]
set channel_b_low [expr {$x_pending1 + $macro_width + $halo_x}]
set channel_b_high [expr {$x_enable1 - $halo_x}]
set south_a [concat [bit_sorted msi_*] clk rst_n scan_en \
  [lrange [bit_sorted scan_in*] 0 2] [lrange [bit_sorted scan_out*] 0 2]]
set south_b [concat [bit_sorted cfg_*] \
  [lrange [bit_sorted scan_in*] 3 5] [lrange [bit_sorted scan_out*] 3 5]]
place_edge $south_a south $channel_a_low $channel_a_high
place_edge $south_b south $channel_b_low $channel_b_high

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] pins are left unplaced"
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_stage 2_floorplan
