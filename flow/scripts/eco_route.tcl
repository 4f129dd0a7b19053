# Detailed routing of the nets that the repair rounds changed, then fillers
# and the extraction that the final stage reads

set phase splice
if {[info exists ::env(ECO_PHASE)]} {
  set phase $::env(ECO_PHASE)
}
set run_dir $::env(RUN_DIR)
set platform_dir $::env(PLATFORM_DIR)
set def_file $run_dir/8_eco_route.def
set guide_file $run_dir/8_eco_route.guides
set wire_file $run_dir/8_eco_route.wires
set reroute_file $run_dir/8_eco_route.reroute

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

# A wire as a list of encoder steps. The decoder gives no access to a
# patch's offsets, so those are read from the wire's own data (opcode 14,
# then three operands), in the order in which the decoder meets them. Each
# patch also carries its layer and point.
proc wire_ops {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      incr index 3
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set patch 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 {
        set op [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        if {[$decoder peek] == 11} {
          $decoder next
          lappend op rule
        }
        lappend ops $op
      }
      4 {
        lappend ops [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend ops [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend ops [list via [[$decoder getVia] getName]]
      }
      7 {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      }
      8 {
        lappend ops [list rect {*}[lindex $patches $patch] [[$decoder getLayer] getName] {*}[$decoder getPoint]]
        incr patch
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      default {
        error "eco_route: wire of [[$wire getNet] getName] has decoder step $opcode, which is not copied"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$patch != [llength $patches]} {
    error "eco_route: [[$wire getNet] getName] has [llength $patches] patches in its data, $patch decoded"
  }
  return $ops
}

# Wires that a scratch session routed, into this session's database, each
# read back and compared
proc copy_wires {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set routed {}
  set vias {}
  foreach line [read_lines $file] {
    lassign $line kind name data
    if {$kind eq "via"} {
      dict set vias $name $data
    } else {
      dict set routed $name $data
    }
  }
  dict for {name boxes} $vias {
    if {[$block findVia $name] ne "NULL"} {
      continue
    }
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
  set encoder [odb::new_dbWireEncoder]
  dict for {name ops} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: $file has wires for $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    foreach op $ops {
      set values [lassign $op kind]
      switch $kind {
        path {
          lassign $values layer_name type rule
          set layer [$tech findLayer $layer_name]
          if {$rule eq "rule"} {
            $encoder newPath $layer $type [[$net getNonDefaultRule] getLayerRule $layer]
          } else {
            $encoder newPath $layer $type
          }
        }
        point {
          $encoder addPoint {*}$values
        }
        via {
          $encoder addVia [$block findVia [lindex $values 0]]
        }
        tech_via {
          $encoder addTechVia [$tech findVia [lindex $values 0]]
        }
        rect {
          $encoder addRect {*}[lrange $values 0 3]
        }
        iterm {
          $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $values 0]]
        }
      }
    }
    $encoder end
    if {[wire_ops [$net getWire]] ne $ops} {
      error "eco_route: the wires copied into $name differ from the scratch session's"
    }
  }
  odb::delete_dbWireEncoder $encoder
  puts "eco_route: wires of [dict size $routed] nets copied from $file"
}

# The nets to route and the DEF of the level for the scratch session
if {$phase eq "export"} {
  read_db $run_dir/8_eco.odb
  set block [ord::get_db_block]

  # The last attempt's clean wires stay for good.
  if {[file exists $wire_file]} {
    copy_wires $wire_file
    write_db $run_dir/8_eco.odb
    file delete $wire_file
  }

  set ripped [read_lines $reroute_file]
  file delete $reroute_file
  set route {}
  set gone 0
  foreach name [concat [read_lines $run_dir/8_eco_route.nets] $ripped] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    if {$name in $ripped && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set route $name $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $route [$net getName]]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    puts "eco_route: [$net getName] has no wires, so it is routed too"
    dict set route [$net getName] $net
  }
  puts "eco_route: [dict size $route] nets to route, [llength $ripped] of them ripped up for the last\
    attempt's markers; $gone listed nets no longer in the database"

  set channel [open $guide_file w]
  dict for {name net} $route {
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "eco_route: $name has no global route"
    }
    puts $channel [list $name [lmap guide $guides {
      set box [$guide getBox]
      list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]]
  }
  close $channel
  write_def $def_file
  exit
}

# Scratch session
# On a routed level the router's first two iterations rip up and route
# every net again (P23: 2.5 CPU hours and 21 GB for the base top's 297
# changed nets), and neither FIXED wires nor dont_touch keep it off the
# others. Here every net but those to route becomes a special net, with its
# wires as special wires, which the router leaves alone. The session starts
# from the DEF: from the .odb the held nets keep their global routes, and
# the router stops on them (DRT-0218).
if {$phase eq "scratch"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set route {}
  foreach line [read_lines $guide_file] {
    lassign $line name guides
    set net [$block findNet $name]
    dict set route $name $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
      set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
    }
  }
  if {![dict size $route]} {
    close [open $wire_file w]
    exit
  }

  # Held nets
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
      }
      # The path iterator leaves out the router's patches.
      foreach op [wire_ops $wire] {
        if {[lindex $op 0] eq "rect"} {
          lassign $op -> x1 y1 x2 y2 layer x y
          odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco_route: $held nets held, [dict size $route] to route"

  set max_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set drc_report $run_dir/reports/8_eco_route.drc.rpt
  file delete $drc_report
  set log_start 0
  if {[info exists ::env(STAGE_LOG)] && [file exists $::env(STAGE_LOG)]} {
    set log_start [file size $::env(STAGE_LOG)]
  }
  # A marker against a held wire stays to the router's last iteration, so
  # the session stops after the fourth, ahead of the stubborn-tile passes
  # (a minute each), and the next attempt takes up the markers' nets.
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 4 -verbose 1} message]} {
    # A pin without access point (DRT-1231) stops the router. The error
    # carries only its code, and the pin stands in this session's part of
    # the stage's log.
    set found ""
    if {[info exists ::env(STAGE_LOG)] && [file readable $::env(STAGE_LOG)]} {
      set channel [open $::env(STAGE_LOG)]
      seek $channel $log_start
      set found [lrange [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $channel]] end-2 end]
      close $channel
    }
    if {[llength $found] != 3} {
      error $message
    }
    lassign $found -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set net [[$inst findITerm $pin_name] getNet]
    set release {}
    if {![dict exists $route [$net getName]]} {
      lappend release [$net getName]
    }

    # Held wires over the cell, and a row above and below it
    set box [$inst getBBox]
    set margin 270
    lassign [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] x1 y1 x2 y2
    foreach other [$block getNets] {
      if {![$other isSpecial] || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      foreach swire [$other getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
            lappend release [$other getName]
            break
          }
        }
      }
    }
    set release [lsort -unique $release]
    if {![llength $release]} {
      error "eco_route: $inst_name/$pin_name has no access point and no held wire near it"
    }
    set channel [open $reroute_file w]
    puts $channel [join $release "\n"]
    close $channel
    puts "eco_route: $inst_name/$pin_name had no access point; [llength $release] nets near it go to $reroute_file"
    exit 3
  }

  # The router's own markers. Their held nets are ripped up and their
  # routed nets left unrouted for the next attempt, which holds the rest.
  set markers 0
  set release {}
  set retry {}
  foreach line [read_lines $drc_report] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      set sources 0
      foreach source [split $line] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        if {[dict exists $route $name]} {
          dict set retry $name 1
          incr sources
        } elseif {[$block findNet $name] ne "NULL" && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
          lappend release $name
          incr sources
        }
      }
      if {$sources == 0} {
        error "eco_route: a marker without a signal net among its sources, see $drc_report"
      }
    }
  }
  set release [lsort -unique $release]
  puts "eco_route: $markers router markers, [llength $release] held and [dict size $retry] routed nets among their sources"

  # Routed wires, and the router's vias that they use
  set vias {}
  set channel [open $wire_file w]
  dict for {name net} $route {
    if {[dict exists $retry $name]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "eco_route: $name was not routed"
    }
    set ops [wire_ops [$net getWire]]
    foreach op $ops {
      if {[lindex $op 0] eq "via"} {
        set via [$block findVia [lindex $op 1]]
        dict set vias [$via getName] [lmap box [$via getBoxes] {
          list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
      }
    }
    puts $channel [list net $name $ops]
  }
  dict for {name boxes} $vias {
    puts $channel [list via $name $boxes]
  }
  close $channel

  if {$markers > 0} {
    set channel [open $reroute_file w]
    puts $channel [join $release "\n"]
    close $channel
    exit 3
  }
  exit
}

# Routed wires into the rounds' database, fillers and checks
set ::env(SDC_MODE) func
source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/8_eco.odb
set block [ord::get_db_block]
copy_wires $wire_file
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco_route: [$net getName] is left without wires"
  }
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    check_antennas -report_file $run_dir/reports/8_eco_route.antenna.rpt
    break
  }
}

set fillers {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
check_slvt_share
write_stage 8_eco

# The final stage's parasitics, from this database as written, and its
# timing at every loaded corner
source $platform_dir/setRC.tcl
extract_routed_parasitics $run_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_timing 8_eco
