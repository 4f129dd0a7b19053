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
    # One mode and one corner a session, as sign-off times them, so that
    # the register nearest the mean clock arrival is the one that sign-off
    # counts the budgets from at this corner.
    set mode $::env(SDC_MODE)
    set corner $::env(HANDOFF_CORNER)
    set lib_corner [dict get {slow SS typical TT fast FF} $corner]
    set ::env(LIB_CORNER) $lib_corner
    source $::env(FLOW_SCRIPTS)/load.tcl
    read_db $run_dir/final.odb
    read_spef $run_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # Shift case
    # The kit's ICG view has a conditional fall arc that SE at 1 makes true,
    # and OpenSTA then drops the default arc, so no rising edge passes a gate
    # whose SE is held. Held at the port, scan_en would cost ctl_clk the
    # divider gate's delay (-384.0 ps of hold at SS on P18). We hold the scan
    # flops' SE pins instead and leave the gates' free, and the port's paths
    # are false because sign-off holds the port constant.
    set header {}
    if {$mode eq "shift"} {
      set scan_en [get_ports scan_en]
      if {[sta::pin_case_logic_value [sta::get_port_pin $scan_en]] ne "1"} {
        fail "the project's SDC does not hold scan_en at 1 in shift"
      }
      set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
      if {[llength $scan_flops] == 0} {
        fail "$design has no scan flops to hold in shift"
      }
      unset_case_analysis $scan_en
      set_case_analysis 1 [lmap flop $scan_flops {get_pins [get_full_name $flop]/SE}]
      set_false_path -from $scan_en
      lappend header \
        "scan_en is held at 1 on the SE pin of every scan flop, not at the port. OpenSTA passes" \
        "no rising edge through a clock gate of the kit whose SE is held at 1, so the gates' SE" \
        "pins are left free. The port is static in this mode, and its paths are false."
    }

    # Budgets as numbers
    # The project's budgets count from the clock arrival at a reference
    # register, early for a -min delay and late for a -max one. Here each
    # is written as a number of this corner: the register's arrival less
    # the clock's source latency, which a timer adds at the ports of a
    # generated clock (ctl_clk, from the divider gate's output).
    set offset {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4} {
        fail "$name reaches none of $design's registers at $lib_corner"
      }
      set pin [lindex $words 3]
      set root [expr {[get_property $clock is_generated] ? [lindex [get_property $clock sources] 0] : ""}]
      foreach side {min max} {
        set source [expr {$root eq "" ? 0.0 : [get_property $root arrival_${side}_rise]}]
        dict set offset $name $side [expr {[get_property $pin arrival_${side}_rise] - $source}]
      }
      lappend header [format "%s budgets count from %s, %.1f ps early and %.1f ps late after the clock's source." \
        $name [get_full_name $pin] [dict get $offset $name min] [dict get $offset $name max]]
    }

    set written $work/sdc_${mode}_$corner.written.sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel

    set file $out/${design}_${mode}_$corner.sdc
    set channel [open $file w]
    puts $channel "# $design hand-off constraints, $mode mode at $lib_corner, written by flow/scripts/handoff_views.tcl"
    foreach line $header {
      puts $channel "# $line"
    }
    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
    set count 0
    foreach line $lines {
      if {![regexp $pattern $line -> command direction value clock options objects]} {
        if {[string match *-reference_pin* $line]} {
          fail "cannot parse the budget line: $line"
        }
        puts $channel $line
        # Early and late derates apply in on-chip variation only
        if {$line eq "current_design $design"} {
          puts $channel "set_operating_conditions -analysis_type on_chip_variation"
        }
        continue
      }
      if {![dict exists $offset $clock]} {
        fail "no reference register of $clock for: $line"
      }
      set sides {}
      foreach side {min max} {
        if {"-$side" in $options} {
          lappend sides $side
        }
      }
      if {[llength $sides] == 0} {
        set sides {min max}
      }
      set rest [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
      foreach side $sides {
        if {$direction eq "input"} {
          set delay [expr {$value + [dict get $offset $clock $side]}]
        } else {
          set delay [expr {$value - [dict get $offset $clock $side]}]
        }
        puts $channel [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $delay $clock $side \
          [expr {[llength $rest] ? "[join $rest] " : ""}] $objects]
        incr count
      }
    }
    close $channel
    if {$count == 0} {
      fail "no port budget in the project's SDC counts from a reference register"
    }
    puts "handoff: ${design}_${mode}_$corner.sdc, $count port delays"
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
    # Netlist against the cells' and macros' LEF and Liberty of one corner,
    # then that corner's SPEF and one mode's SDC on it, with no environment
    # variable set and nothing added to the constraints
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    set ::env(LIB_CORNER) [dict get {slow SS typical TT fast FF} $corner]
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

    set spef ${design}_$corner.spef
    puts "handoff: reading $spef"
    read_spef $out/$spef
    puts "handoff: read $spef"
    set sdc $::env(HANDOFF_SDC)
    set sdc_name [file tail $sdc]
    puts "handoff: reading $sdc_name"
    read_sdc $sdc
    puts "handoff: read $sdc_name"

    set period [dict get {func 1176.0 shift 10000.0} $mode]
    if {[get_property [get_clocks clk] period] != $period} {
      fail "clk has a period of [get_property [get_clocks clk] period] ps in $mode, not $period"
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne [lsort $::env(HANDOFF_CLOCKS)]} {
      fail "$sdc_name defines the clocks $clocks, not $::env(HANDOFF_CLOCKS)"
    }
    puts "handoff: $sdc_name reads back, clocks $clocks"

    # Recovery, removal and clock gating checks count, as in sign-off's figures
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    puts [format "handoff: timing %s %s setup %.2f ps, hold %.2f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $work/[file rootname $sdc_name].rpt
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
