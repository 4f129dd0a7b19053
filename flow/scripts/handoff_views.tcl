# Hand-off views of a routed level, one step a session (scripts/handoff.sh)

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set run_dir $::env(RUN_DIR)
set design $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

switch $step {

  model {
    # Timing model and abstract of the top, as views.tcl writes the
    # partition's: one corner a session, because with several corners
    # loaded the fast view gets the slow clock-to-output.
    set corner $::env(HANDOFF_CORNER)
    set ::env(LIB_CORNER) [dict get {slow SS typical TT fast FF} $corner]
    source $::env(FLOW_SCRIPTS)/load.tcl

    # The top's SDC sets its drivers whatever SDC_NO_DRIVERS says, so the
    # command is stubbed in this session. write_timing_model would add the
    # clock port's driver to every arc.
    set ::env(SDC_NO_DRIVERS) 1
    proc set_driving_cell {args} {}

    read_db $run_dir/final.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $run_dir/final.spef

    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
  }

  netlist {
    read_db $run_dir/final.odb
    set block [ord::get_db_block]

    # Taps, decaps and fillers stay out, as in final.v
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
    write_verilog -remove_cells $physical_only $out/$design.v

    # Ports and cell count that the checks hold the views to
    set ports [open $work/ports.txt w]
    foreach bterm [$block getBTerms] {
      puts $ports "[$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
    }
    close $ports
    set supplies [open $work/supplies.txt w]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        puts $supplies [$net getName]
      }
    }
    close $supplies
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $physical_only} {
        incr cells
      }
    }
    set count [open $work/cells.txt w]
    puts $count $cells
    close $count
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set size [open $work/die.txt w]
    puts $size [format "%.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    close $size
  }

  sdc {
    # Parasitics come ahead of the SDC, because the port budgets count from
    # the registers' mean clock arrival that the SDC measures as it is read.
    # All three corners are loaded, so that the reference register is the
    # one nearest the mean at every corner.
    set ::env(LIB_CORNERS) "SS TT FF"
    source $::env(FLOW_SCRIPTS)/load.tcl
    read_db $run_dir/final.odb
    foreach scene [sta::scenes] {
      read_spef -corner $scene $run_dir/final.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $out/${design}_$::env(SDC_MODE).sdc
  }

  lef {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "no macro $design in $design.lef"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "$design.lef is of class [$master getType], not BLOCK"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [format "%.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    set die [string trim [read [open $work/die.txt]]]
    if {$size ne $die} {
      fail "$design.lef is $size um, the die $die um"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      lappend pins "[$mterm getName] [string tolower [$mterm getIoType]]"
    }
    # The abstract gives every supply net a pin, also where the database
    # has no port for it (the top's grid).
    set expected {}
    foreach line [split [string trim [read [open $work/ports.txt]]] \n] {
      lappend expected "[lindex $line 0] [lindex $line 1]"
    }
    foreach supply [split [string trim [read [open $work/supplies.txt]]] \n] {
      lappend expected "$supply inout"
    }
    if {[lsort -unique $pins] ne [lsort -unique $expected] || [llength $pins] != [llength [lsort -unique $pins]]} {
      fail "$design.lef pins differ from the database's ports"
    }
    puts "handoff: $design.lef $size um, [llength $pins] pins"
  }

  link {
    # Netlist against the cells' and macros' LEF and slow Liberty, then the
    # SPEF and one mode's SDC on it, with no environment variable set
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    set ::env(LIB_CORNER) SS
    source $::env(FLOW_SCRIPTS)/load.tcl
    read_verilog $out/$design.v
    link_design $design

    set cells 0
    set missing {}
    foreach inst [get_cells *] {
      incr cells
      if {[get_property $inst liberty_cell] in {"" NULL}} {
        lappend missing [get_property $inst ref_name]
      }
    }
    if {[llength $missing]} {
      fail "no Liberty for [lsort -unique $missing]"
    }
    set expected [string trim [read [open $work/cells.txt]]]
    if {$cells != $expected} {
      fail "$design.v has $cells cells, the database $expected"
    }
    puts "handoff: $design.v links, $cells cells"

    puts "handoff: reading ${design}_slow.spef"
    read_spef $out/${design}_slow.spef
    puts "handoff: read ${design}_slow.spef"
    set mode $::env(HANDOFF_MODE)
    puts "handoff: reading ${design}_$mode.sdc"
    read_sdc $out/${design}_$mode.sdc
    puts "handoff: read ${design}_$mode.sdc"

    set period [dict get {func 1176.0 shift 10000.0} $mode]
    if {[get_property [get_clocks clk] period] != $period} {
      fail "clk has a period of [get_property [get_clocks clk] period] ps in $mode, not $period"
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne [lsort $::env(HANDOFF_CLOCKS)]} {
      fail "${design}_$mode.sdc defines the clocks $clocks, not $::env(HANDOFF_CLOCKS)"
    }
    puts "handoff: ${design}_$mode.sdc reads back, clocks $clocks"
    # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
    # so with the SDC's case on scan_en the clocks behind the gates lose
    # their latency (the top's ctl_clk read -384.0 ps of hold at SS on P18,
    # where sign-off read +38.5). For the figure the case moves to the scan
    # flops' SE pins, as flat timing does; the SDC keeps it on the port.
    if {$mode eq "shift"} {
      set scan_en [get_ports scan_en]
      if {[sta::pin_case_logic_value [sta::get_port_pin $scan_en]] ne "1"} {
        fail "${design}_$mode.sdc does not hold scan_en at 1"
      }
      unset_case_analysis $scan_en
      set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
      if {[llength $scan_flops] == 0} {
        fail "$design.v has no scan flops to hold in shift"
      }
      set_case_analysis 1 [lmap flop $scan_flops {get_pins [get_full_name $flop]/SE}]
    }
    puts [format "handoff: %s at SS, setup %.1f ps, hold %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }

  liberty {
    # Run in OpenSTA. write_timing_model lists VDD and VSS as plain inputs,
    # so their directions are not compared.
    source $::env(FLOW_SCRIPTS)/clock_balance.tcl
    set expected {}
    set supplies {}
    foreach line [split [string trim [read [open $work/ports.txt]]] \n] {
      lassign $line name direction use
      if {$use in {power ground}} {
        lappend supplies $name
        lappend expected $name
      } else {
        lappend expected "$name $direction"
      }
    }
    foreach corner {slow typical fast} {
      read_liberty $out/${design}_$corner.lib
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        fail "${design}_$corner.lib has no cell $design"
      }
      set pins {}
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        set bits [list $port]
        if {[$port has_members]} {
          set bits {}
          set members [$port member_iterator]
          while {[$members has_next]} {
            lappend bits [$members next]
          }
          $members finish
        }
        foreach bit $bits {
          set name [get_name $bit]
          lappend pins [expr {$name in $supplies ? $name : "$name [get_property $bit direction]"}]
        }
      }
      $ports finish
      if {[lsort $pins] ne [lsort $expected]} {
        fail "${design}_$corner.lib pins differ from the database's ports"
      }
      if {![get_property [get_lib_pins ${design}_$corner/$design/clk] is_clock]} {
        fail "clk of ${design}_$corner.lib is not a clock pin"
      }
      puts [format "handoff: %s_%s.lib %d pins, clock insertion %.1f ps" $design $corner [llength $pins] \
        [view_insertion_delay $out/${design}_$corner.lib]]
    }
  }

  default {
    fail "unknown step $step"
  }
}
