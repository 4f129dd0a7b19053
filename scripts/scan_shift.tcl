# Netlist of one level for the scan shift simulation, run by scripts/scan_shift.py

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Taps and other cells without signal pins stay out of the netlist
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name]} {
    dict incr masters $name
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $name
  }
  dict set masters $name 1
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

set out [open $::env(SCAN_MASTERS) w]
puts $out "module [$block getName]"
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set kind [expr {[lsearch -exact $physical $name] >= 0 ? "physical" : ([$master isBlock] ? "block" : "cell")}]
  puts $out "$kind $name $count"
}
close $out
