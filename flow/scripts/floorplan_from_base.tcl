# Final revision's floorplan, taken from the base revision's
# We place the new netlist on the base floorplan rather than patch the routed
# base, because no tool computes a functional patch and moderation adds logic
# in every hart's file path.

source $::env(FLOW_SCRIPTS)/load.tcl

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

# Base floorplan, in a database of its own
set base_odb $::env(BASE_RUN)/2_floorplan.odb
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set base_block [[$base_db getChip] getBlock]
puts "floorplan: base $base_odb"

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

proc pins_of {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    lappend found [$bterm getName] [$bterm getIoType]
  }
  return $found
}

# Macros, partitions and pins must match the base one for one
set problems {}
foreach {what base_items items} [list \
    macro [macros_of $base_block] [macros_of $block] \
    pin [pins_of $base_block] [pins_of $block]] {
  set base_items [dict create {*}$base_items]
  set items [dict create {*}$items]
  dict for {name kind} $base_items {
    if {![dict exists $items $name]} {
      lappend problems "$what $name of the base is not in the netlist"
    } elseif {[dict get $items $name] ne $kind} {
      lappend problems "$what $name is [dict get $items $name] in the netlist and $kind in the base"
    }
  }
  dict for {name kind} $items {
    if {![dict exists $base_items $name]} {
      lappend problems "$what $name of the netlist has no place in the base"
    }
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "floorplan: $problem"
  }
  error "the netlist does not fit the base floorplan ([llength $problems] differences)"
}

# Base floorplan as DEF
# Only the macros' components go in, and no nets. In floorplan mode read_def
# still updates the connections of every net that it finds by name, and those
# would be the base netlist's.
set full_def $run_dir/objects/base_floorplan_full.def
set def $run_dir/objects/base_floorplan.def
file mkdir $run_dir/objects
odb::write_def $base_block $full_def
set block_masters {}
foreach {name master} [macros_of $base_block] {
  lappend block_masters $master
}
set in [open $full_def]
set out [open $def w]
set section ""
set components {}
while {[gets $in line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS|SPECIALNETS)} $line]} {
    if {$section eq "COMPONENTS"} {
      puts $out "COMPONENTS [llength $components] ;"
      foreach component $components {
        puts $out $component
      }
      puts $out "END COMPONENTS"
    }
    set section ""
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s*- \S+ (\S+)} $line -> master] && $master in $block_masters} {
      lappend components $line
    }
    continue
  }
  if {$section eq ""} {
    puts $out $line
  }
}
close $in
close $out
file delete $full_def

# Outline, rows, tracks, macros, pins and blockages
# read_def brings the rows already cut around the macros, but no taps, so
# these are inserted below as the base floorplan does it. The pins' nets are
# compared around it to be sure that it connected nothing.
proc pin_nets {block} {
  lmap bterm [$block getBTerms] {
    set net [$bterm getNet]
    list [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
set pin_nets [pin_nets $block]
read_def -floorplan_initialize $def
if {[pin_nets $block] ne $pin_nets} {
  error "read_def changed the nets of the pins"
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Comparison with the base
proc floorplan_facts {block} {
  set facts [dict create]
  dict set facts outline [list [[$block getDieArea] ll] [[$block getDieArea] ur] \
    [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  dict set facts rows [lsort [lmap row [$block getRows] {
    list [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]
  }]]
  dict set facts tracks [lsort [lmap grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns x [$grid getGridPatternX $i]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns y [$grid getGridPatternY $i]
    }
    list [[$grid getTechLayer] getName] $patterns
  }]]
  set macros {}
  set taps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set place [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    if {[$master isBlock]} {
      lappend macros $place
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      lappend taps $place
    }
  }
  dict set facts macros [lsort $macros]
  dict set facts taps [lsort $taps]
  dict set facts pins [lsort [lmap bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      lappend shapes [$bpin getPlacementStatus]
    }
    list [$bterm getName] $shapes
  }]]
  dict set facts blockages [lsort [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]
  }]]
  return $facts
}

set base_facts [floorplan_facts $base_block]
set facts [floorplan_facts $block]
set differences 0
dict for {what expected} $base_facts {
  set found [dict get $facts $what]
  if {$found eq $expected} {
    puts "floorplan: $what as in the base ([llength $expected])"
    continue
  }
  incr differences
  set extra [lmap item $found {expr {$item in $expected ? [continue] : $item}}]
  set missing [lmap item $expected {expr {$item in $found ? [continue] : $item}}]
  puts "floorplan: $what differ from the base, [llength $missing] missing, [llength $extra] extra"
  foreach item [lrange $missing 0 4] {
    puts "  base:  $item"
  }
  foreach item [lrange $extra 0 4] {
    puts "  final: $item"
  }
}
if {$differences} {
  error "the floorplan differs from the base in $differences of [dict size $base_facts] parts"
}

write_stage 2_floorplan
