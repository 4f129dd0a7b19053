# imsic_top floorplan: outline, partitions, tables, keep-outs, pins and taps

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
set dbu [$block getDbUnitsPerMicron]

# Outline
set row_height 0.27
set site_width 0.054
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {round($::env(DIE_WIDTH) / $site_width) * $site_width}]
set die_height [expr {round($::env(DIE_HEIGHT) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Partitions
# In a row under the north edge, cluster 0 in the west. Origins stay on a grid
# of 0.432 um (sites and M5 tracks alike), so that every partition pin lies
# on a top M5 track and the top's ports can stand right above them.
set partitions [instances_of imsic_cluster]
set grid 0.432
set partition_width [expr {double([[[lindex $partitions 0] getMaster] getWidth]) / $dbu}]
set partition_height [expr {double([[[lindex $partitions 0] getMaster] getHeight]) / $dbu}]
set partition_pitch [expr {floor(($partition_width + $::env(PARTITION_CHANNEL)) / $grid) * $grid}]
set row_width [expr {($partition_pitch * ([llength $partitions] - 1)) + $partition_width}]
set x [expr {round(($die_width - $row_width) / 2 / $grid) * $grid}]
# A strip of rows between the partitions and the north edge holds the
# buffers of the cluster ports above them, and the hold cells of their nets.
set y [expr {floor(($die_height - $margin_y - $::env(PORT_STRIP) - $partition_height) / 0.048) * 0.048}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $partition_pitch}]
}
puts [format "partitions: %d of %.2f x %.2f um, channels %.2f um" [llength $partitions] \
  $partition_width $partition_height [expr {$partition_pitch - $partition_width}]]

# Tables
# The MSI table stands upright in MX, so its address pins are at its south
# end and its read data leaves at its north end toward the partitions. The
# device table faces it in MY, with its read data level with those address
# pins, and the translation logic between them.
set msi_table [instances_of fakeram7_2048x39]
set device_table [instances_of fakeram7_256x32]
set device_width [expr {double([[$device_table getMaster] getWidth]) / $dbu}]
set table_y [expr {ceil(($margin_y + $::env(TABLE_LIFT)) / 0.048) * 0.048}]
set msi_x [expr {round($die_width / 2 / $grid) * $grid}]
set device_x [expr {round(($msi_x - $::env(TABLE_GAP) - $device_width) / $grid) * $grid}]
place_macro -macro_name [$msi_table getName] -location [list $msi_x $table_y] -orientation MX
# The device table's read data sits at its foot, level with the MSI table's
# address pins, which stand 8 um above the MSI table's foot in MX.
set device_y [expr {ceil(($table_y + 8.0) / 0.048) * 0.048}]
place_macro -macro_name [$device_table getName] -location [list $device_x $device_y] -orientation MY

set macros [concat $partitions $msi_table $device_table]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Keep-outs
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

# Cluster ports
# Each one stands on the north edge right above the partition pin on its net.
set placed_north 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] < [[$inst getBBox] yMax]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x [expr {$die_height - 0.15}]] \
        -pin_size {0.024 0.3} -force_to_die_boundary
      incr placed_north
    }
  }
}
puts "pins: $placed_north cluster ports above their partitions"

# South ports
# MSI ingress under the tables, the control port east of it, and clock,
# resets, phase, hypervisor line and the top's own chains west of it. The
# chains that pass through to a partition come out right under it.
set table_west [expr {$device_x - 20}]
set table_east [expr {$msi_x + 40}]
place_edge [bit_sorted msi_*] south $table_west $table_east
place_edge [bit_sorted ctl_*] south [expr {$table_east + 2}] [expr {$table_east + 62}]

set chains $::env(SCAN_CHAINS)
set others [concat clk rst_n rst_ctl_n clk_div_phase hyp_irq scan_en \
  [lrange [bit_sorted scan_in*] 0 [expr {$chains - 1}]] [lrange [bit_sorted scan_out*] 0 [expr {$chains - 1}]]]
place_edge $others south [expr {$table_west - 42}] [expr {$table_west - 2}]

foreach inst $partitions {
  set passing {}
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend low [expr {double([$box xMin]) / $dbu}]
    lappend high [expr {double([$box xMax]) / $dbu}]
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend passing [$bterm getName]
    }
  }
  set order {}
  foreach pattern {scan_in* scan_out*} {
    foreach name [bit_sorted $pattern] {
      if {$name in $passing} {
        lappend order $name
      }
    }
  }
  place_edge $order south [expr {[tcl::mathfunc::min {*}$low] - 4}] [expr {[tcl::mathfunc::max {*}$high] + 4}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_stage 2_floorplan
