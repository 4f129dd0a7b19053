# Flat timing of imsic_top with its partitions as netlists, one mode and corner a session.
# Run by scripts/flat_timing.sh, which sets the FLAT_* variables.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set balance_limit 30
file mkdir $out

if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not $corner"
}
if {$parasitics ni {extracted estimated none} || $clocks ni {propagated ideal}} {
  error "FLAT_PARASITICS must be extracted, estimated or none, and FLAT_CLOCKS propagated or ideal"
}

# Libraries of the corner
# The fakeram views are typical-only and serve every corner.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $vt $corner library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists
# The partition's own netlist stands under each instance, so no Liberty of
# imsic_cluster is read.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design imsic_top
set partitions [get_cells -filter "ref_name == imsic_cluster" *]
if {[llength $partitions] != 4} {
  error "expected 4 imsic_cluster instances, found [llength $partitions]"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is a leaf cell, not the partition's netlist"
  }
}

# Constraints
# The top's SDC is read flat. The partition's macros need the derate that
# the partition's own SDC gives them, because the top's names only its own.
set ::env(SDC_MODE) $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

# Parasitics
# They come ahead of the SDC, because the port budgets count from the clock
# arrival that the SDC measures as it is read.
proc read_parasitics {partitions} {
  foreach name {FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name is not a readable file"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
  }
}
if {$parasitics ne "none"} {
  read_parasitics $partitions
}

# Port budgets
# The top's budgets count from the mean clock arrival at its own registers,
# which is what sign-off measures there, where the partitions stand as
# blocks. Read flat, the helper that the SDC sources would count the
# partitions' registers too, whose mean comes later (21 ps at SS on the
# frozen layout), and every port path would lose that much. Once the SDC
# has sourced the helper, at_mean_arrival names the top's registers only.
namespace eval ::flat {
  variable partitions {}
  variable hooked 0
}
set ::flat::partitions [lmap partition $partitions {get_full_name $partition}]
proc ::flat::top_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  # In shift the SDC holds scan_en at 1, and OpenSTA passes no edge through a
  # clock gate whose SE is held at 1, so the gated registers would drop out
  # of the mean, as signoff's own measure does not let them: P14's flat
  # shift run counted 508 of the top's 2,091 registers, its mean came 23 ps
  # early at FF, and every port path into a partition lost that much hold.
  # For the measure, the case moves to the scan flops' SE pins, as it does
  # below for the timing, and comes back.
  set moved {}
  if {$::mode eq "shift"} {
    set flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
    if {[llength $flops] == 0} {
      error "no scan flops to hold in shift"
    }
    set moved [lmap flop $flops {get_pins [get_full_name $flop]/SE}]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $moved
  }
  set latencies [::clock_arrival::latencies]
  if {[llength $moved]} {
    unset_case_analysis $moved
    set_case_analysis 1 [get_ports scan_en]
  }
  if {![dict exists $latencies $name]} {
    return [list -clock $name]
  }
  set top {}
  dict for {pin corners} [dict get $latencies $name] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance in $::flat::partitions} {
      continue
    }
    set values [dict values $corners]
    dict set top $pin [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  if {![dict size $top]} {
    error "clock $name reaches none of the top's own registers"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
  set ranked [lmap {pin time} $top {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "flat_timing: %s budgets from %s, %d top registers, mean %.1f ps" \
    $name [lindex $nearest 1] [dict size $top] [expr {$mean * 1e12}]]
  return [list -clock $name -reference_pin [lindex $nearest 2]]
}
proc ::flat::after_source {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl" && [info procs ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} ::flat::top_mean_arrival
    incr ::flat::hooked
  }
}
trace add execution source leave ::flat::after_source
read_sdc $::env(FLAT_SDC)
trace remove execution source leave ::flat::after_source
if {!$::flat::hooked} {
  error "the SDC did not source the port budget helper, so the budgets' reference is unknown"
}

# Shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# SDC's case analysis on scan_en moves to the scan flops' SE pins, and the
# clock gates' SE pins are left free. The port itself stays static, as the
# SDC holds it and as the hand-off views write it: its paths are false.
# Without that, scan_en's paths into the clock gates' SE pins were timed as
# if the port switched in this mode, which no mode of the SDC or of
# sign-off has; P27's base top read -11.6 ps of hold at FF on one of them
# (scan_en to u_notice_queue.g_entry[31].u_gate.u_icg/SE).
if {$mode eq "shift"} {
  set scan_en [get_ports scan_en]
  if {[sta::pin_case_logic_value [sta::get_port_pin $scan_en]] ne "1"} {
    error "the SDC does not hold scan_en at 1 in shift"
  }
  unset_case_analysis $scan_en
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops] == 0} {
    error "no scan flops to hold in shift"
  }
  set_case_analysis 1 [lmap flop $scan_flops {get_pins [get_full_name $flop]/SE}]
  set_false_path -from $scan_en
}

set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Parasitics, again
# A load that the SDC sets is timed wrongly until the SPEF is read again.
if {$parasitics ne "none"} {
  read_parasitics $partitions
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set file [open $out/annotation.rpt w]
  puts $file $text
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $text -> count names partial]} {
    error "cannot read the parasitic annotation report"
  }

  # A driver without loads, such as an unused input port, needs none
  set missing {}
  foreach name $names {
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      continue
    }
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend missing $name
    }
  }
  if {[llength $names] != $count || $partial > 0} {
    error "parasitics: $count drivers unannotated and $partial partially, see $out/annotation.rpt"
  }
  if {[llength $missing] > 0} {
    # The placement estimate leaves out nets that join ports without a wire
    # of their own, so those are noted there and fail only when extracted.
    if {$parasitics eq "extracted"} {
      error "parasitics: [llength $missing] loaded drivers unannotated, such as [lindex $missing 0]"
    }
    set estimate_gaps $missing
  }
}

# Whole design
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set figures {}
dict set figures setup [worst -path_delay max]
dict set figures hold [worst -path_delay min]

# Across the boundary, into and out of the partitions
set into {}
set out_of {}
foreach partition $partitions {
  foreach pin [get_pins [get_full_name $partition]/*] {
    set direction [get_property $pin direction]
    if {[get_full_name $pin] ne "[get_full_name $partition]/clk" && $direction eq "input"} {
      lappend into $pin
    } elseif {$direction eq "output"} {
      lappend out_of $pin
    }
  }
}
foreach {name pins} [list into $into out_of $out_of] {
  dict set figures ${name}_setup [worst -path_delay max -through $pins]
  dict set figures ${name}_hold [worst -path_delay min -through $pins]
  report_checks -path_delay min_max -through $pins -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $out/boundary_$name.rpt
}

# South-edge outputs: every output but the cluster ports
set south [get_ports -filter "direction == output" *]
set south [lsearch -all -inline -not -glob [lmap port $south {get_full_name $port}] cluster*]
set south [get_ports $south]
dict set figures south_setup [worst -path_delay max -to $south]
dict set figures south_hold [worst -path_delay min -to $south]
report_checks -path_delay min_max -to $south -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $out/south_outputs.rpt

# Clock arrival at the flops of each level
# Each flop counts with the midpoint of its early and late arrival of the
# rising clock edge, minus the edge's own time.
set failures {}
set notes {}
set groups {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_cluster\d+)/} $name -> instance] ? $instance : "top"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict lappend groups $group [expr {($early + $late) / 2.0}]
}
set file [open $out/clock_arrival.rpt w]
puts $file [format "%-12s %6s %9s %9s %9s" group flops mean_ps min_ps max_ps]
set summaries {}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set row [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict set summaries $group $row
  puts $file [format "%-12s %6d %9.1f %9.1f %9.1f" $group {*}$row]
}
close $file
if {![dict exists $summaries top] || [dict size $summaries] != 5} {
  error "clock arrivals found for [dict keys $summaries], not the top and four partitions"
}

if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] flops without a clock arrival, such as [lindex $unclocked 0]"
}

# Every register clocked
# check_setup -no_clock counts a clock pin that sees only the falling edge,
# as behind a clock gate that passes no rising one, as clocked. Such a flop
# shows as an unconstrained endpoint and as a clock pin without its active
# edge. The spare flops of both levels, whose clock pins are tied, are
# the only unclocked register pins allowed.
# In shift, the clock gates' SE pins that only the static scan_en reaches
# are the only unconstrained endpoints allowed (see Shift above).
set static_ends {}
if {$mode eq "shift"} {
  foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "SE" && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set static_ends [get_full_name $pin] 1
    }
  }
}
with_output_to_variable text { check_setup -verbose -no_clock -unconstrained_endpoints }
set file [open $out/unclocked.rpt w]
puts $file $text
close $file
set warnings {}
set static_seen 0
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\s} $line]} {
    if {[llength $warnings] && [string match *unclocked* [lindex $warnings end 0]]
        && [regexp {(^|/)spare_\d+_flop/CLK$} [string trim $line]]} {
      lset warnings end 1 [expr {[lindex $warnings end 1] - 1}]
    }
    if {[llength $warnings] && [string match *unconstrained* [lindex $warnings end 0]]
        && [dict exists $static_ends [string trim $line]]} {
      lset warnings end 1 [expr {[lindex $warnings end 1] - 1}]
      incr static_seen
    }
    continue
  }
  if {![regexp {^Warning(?: \d+)?: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    error "cannot read the check_setup line '$line'"
  }
  lappend warnings [list $what $count]
}
foreach warning $warnings {
  lassign $warning what count
  if {$count > 0} {
    lappend failures "$count $what, see $out/unclocked.rpt"
  }
}
if {$static_seen > 0} {
  lappend notes "$static_seen clock-gate SE pins reached only by scan_en, static in shift, not timed"
}

set registers 0
set without_edge {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[regexp {(^|/)spare_\d+_flop/CLK$} [get_full_name $pin]]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFH|DFFASRH|SDFH|fakeram)} $cell]} {
    set arrival [get_property $pin arrival_max_rise]
  } elseif {[regexp {^(DFFL|SDFL)} $cell]} {
    set arrival [get_property $pin arrival_max_fall]
  } else {
    error "no active clock edge known for register cell $cell"
  }
  incr registers
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend without_edge [get_full_name $pin]
  }
}
if {$registers == 0} {
  error "no edge-triggered registers found"
}
if {[llength $without_edge] > 0} {
  lappend failures "[llength $without_edge] of $registers register clock pins without their active edge, such as [lindex $without_edge 0]"
}

# Balance: the partitions' mean arrivals against the top's
# Skew is the spread within a level, insertion delay the mean.
if {$clocks eq "propagated"} {
  set top_mean [lindex [dict get $summaries top] 1]
  set balance 0.0
  set partition_means {}
  set partition_skew 0.0
  dict for {group row} $summaries {
    set balance [expr {max($balance, abs([lindex $row 1] - $top_mean))}]
    if {$group ne "top"} {
      lappend partition_means [lindex $row 1]
      set partition_skew [expr {max($partition_skew, [lindex $row 3] - [lindex $row 2])}]
    }
  }
  dict set figures balance $balance
  dict set figures top_latency $top_mean
  dict set figures top_skew [expr {[lindex [dict get $summaries top] 3] - [lindex [dict get $summaries top] 2]}]
  dict set figures partition_latency [expr {[tcl::mathop::+ {*}$partition_means] / 4.0}]
  dict set figures partition_skew $partition_skew
  if {$balance > $balance_limit} {
    lappend failures "partition and top flops [format %.1f $balance] ps apart, limit $balance_limit"
  }
} else {
  lappend notes "ideal clocks, so clock balance, skew and insertion delay are not measured"
}

# Verdict of the session
dict for {name value} $figures {
  if {![string match *setup $name] && ![string match *hold $name]} {
    continue
  }
  if {$value eq ""} {
    lappend failures "no path for $name"
  } elseif {$value < 0} {
    lappend failures "$name slack [format %.1f $value] ps"
  }
}
if {$parasitics ne "extracted"} {
  lappend notes "parasitics $parasitics"
}
if {[info exists estimate_gaps]} {
  lappend notes "[llength $estimate_gaps] loaded drivers without estimated parasitics, such as [lindex $estimate_gaps 0]"
}

set line "flat_timing: $mode $corner"
dict for {name value} $figures {
  append line " $name=[expr {$value eq "" ? "none" : [format %.1f $value]}]"
}
set file [open $out/summary.txt w]
puts $file $line
foreach note $notes {
  puts $file "note: $note"
}
foreach failure $failures {
  puts $file "fail: $failure"
}
close $file
puts $line
puts "flat_timing: $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
