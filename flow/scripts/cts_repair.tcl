# Setup and hold repair after the clock tree, at the corners of
# LIB_CORNERS, from the tree's database or from REPAIR_FROM's

source $::env(FLOW_SCRIPTS)/load.tcl
set repair_from 6_1_cts
if {[info exists ::env(REPAIR_FROM)]} {
  set repair_from $::env(REPAIR_FROM)
}
read_db $run_dir/$repair_from.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 80
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 80

# Loads short of hold
# Hold repair buffers a driver's net as a whole, so a load short of hold
# delays every other load of its net too (at the top, delay cells on an MSI
# input's net cost a setup path 50 ps at SS). HOLD_SPLIT = scan gives each
# scan input short of hold a net of its own; HOLD_SPLIT = all gives the
# loads short of hold on any net one new net between them, when the net has
# other loads that are not.
if {[info exists ::env(HOLD_SPLIT)]} {
  set split 0
  if {$::env(HOLD_SPLIT) eq "scan"} {
    foreach pin [get_pins -hierarchical */SI] {
      if {[get_property $pin slack_min] >= $::env(HOLD_MARGIN)} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
        continue
      }
      # Without names of our own, insert_buffer crashes in the partition
      # (signal 11 in makeNewInstName).
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name hold_split_$split -net_name hold_split_net_$split
      incr split
    }
  } elseif {$::env(HOLD_SPLIT) eq "all"} {
    set short {}
    foreach iterm_net [[ord::get_db_block] getNets] {
      if {[$iterm_net getSigType] ne "SIGNAL" || [$iterm_net isDoNotTouch]} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets [$iterm_net getName]] -filter "direction == input"]
      if {[llength $loads] < 2} {
        continue
      }
      set low {}
      foreach pin $loads {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $::env(HOLD_MARGIN)} {
          lappend low $pin
        }
      }
      if {[llength $low] > 0 && [llength $low] < [llength $loads]} {
        lappend short $low
      }
    }
    foreach low $short {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $low \
        -buffer_name hold_split_$split -net_name hold_split_net_$split
      incr split
    }
  } else {
    error "HOLD_SPLIT is scan or all, not $::env(HOLD_SPLIT)"
  }
  puts "cts_repair: $split loads or groups short of hold given a net of their own"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 80
check_slvt_share

# Buffers on nets between partition pins start inside a partition, far from
# any row, so the legalizer may move cells further than its default.
detailed_placement -max_displacement {2000 600}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_timing 6_2_cts_repair
write_stage 6_2_cts_repair
