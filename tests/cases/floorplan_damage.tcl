# Deliberately bad partition for scripts/check_floorplan.py: a copy of the
# placed database with one fault of each kind that the check must report.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Enable macro of bank 0 mirrored, so its pins face away from its channel
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[0\\?\]\..*u_enable\.} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    set macro $inst
  }
}

# A standard cell moved into that macro's keep-out, right of its east edge
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[[$macro getBBox] xMax] + round(0.2 * $dbu)}] [[$macro getBBox] yMin]
    break
  }
}

# A hart pin moved to the south edge
set bterm [$block findBTerm hart_req_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {round(60 * $dbu)}]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 24}] 300

# Chain 3 cut after its first flop, which the scan_in port reaches through
# its port buffer
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  set first [$iterm getInst]
}
if {[$first findITerm QN] eq "NULL"} {
  foreach iterm [[[$first findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    }
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
