# Bad copies of a base floorplan for flow/scripts/floorplan_from_base.tcl,
# which must stop on each.
# BASE_DAMAGE=pin: one hart line removed, so the netlist has a pin that the
# base does not place.
# BASE_DAMAGE=macro: the enable macro of bank 0 renamed.
# BASE_DAMAGE=tap: one tap more than tapcell puts there.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

switch $::env(BASE_DAMAGE) {
  pin {
    odb::dbBTerm_destroy [$block findBTerm {irq[5]}]
  }
  macro {
    foreach inst [$block getInsts] {
      if {[regexp {g_bank\\?\[0\\?\]\..*u_enable\.} [$inst getName]]} {
        $inst rename u_enable_ram_0
      }
    }
  }
  tap {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] extra_tap]
    set row [lindex [$block getRows] 100]
    lassign [$row getOrigin] x y
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {$x + 540}] $y
    $tap setPlacementStatus LOCKED
  }
}

write_db $::env(BAD_ODB)
