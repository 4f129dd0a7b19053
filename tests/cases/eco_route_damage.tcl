# Bad inputs for the last session of flow/scripts/eco_route.tcl, written to
# BAD_RUN from a routed top (GOOD_ODB), as ECO_DAMAGE names:
# - open_net: a routed net loses its wires, and the wire file is empty
# - unknown_net: the wire file gives wires to a net that is not there
# - diagonal: the wire file gives a net a diagonal step, which the wire
#   encoder drops, so the copy reads back different

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set run $::env(BAD_RUN)
set damage $::env(ECO_DAMAGE)

set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  error "eco_route_damage: no routed signal net in $::env(GOOD_ODB)"
}

set channel [open $run/8_eco_route.wires w]
switch $damage {
  open_net {
    odb::dbWire_destroy [$victim getWire]
  }
  unknown_net {
    puts $channel [list net no_such_net {{path M2 ROUTED} {point 1000 1000} {point 2000 1000}}]
  }
  diagonal {
    puts $channel [list net [$victim getName] {{path M2 ROUTED} {point 1000 1000} {point 2000 2000}}]
  }
  default {
    error "eco_route_damage: unknown damage $damage"
  }
}
close $channel
puts "eco_route_damage: $damage on [$victim getName]"
write_db $run/8_eco.odb
