# Deliberately bad spares for scripts/check_floorplan.py: a copy of the
# placed partition with group 0 deleted, an input of group 1 untied, and
# the flop of group 2 made a scan flop and stitched into chain 0.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# The tie nets are dont_touch, and so are their combinational spares.
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Group 0 deleted
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$block findNet spare_0_tie]

# Group 1's flop input left open
[[$block findInst spare_1_flop] findITerm D] disconnect

# Group 2's flop, as a scan flop, between the first two flops of chain 0,
# which the scan_in port reaches through its port buffer
set old [$block findInst spare_2_flop]
set tie [$block findNet spare_2_tie]
lassign [$old getLocation] x y
odb::dbInst_destroy $old
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_2_flop]
$flop setLocation $x $y
$flop setPlacementStatus PLACED
foreach pin {D CLK} {
  [$flop findITerm $pin] connect $tie
}
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  set first [$iterm getInst]
}
if {[$first findITerm QN] eq "NULL"} {
  foreach iterm [[[$first findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    }
  }
}
set first_out [[$first findITerm QN] getNet]
foreach iterm [$first_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set second_in $iterm
  }
}
set spliced [odb::dbNet_create $block spare_2_scan]
[$flop findITerm QN] connect $spliced
$second_in disconnect
$second_in connect $spliced
[$flop findITerm SI] connect $first_out

foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
write_db $::env(BAD_ODB)
