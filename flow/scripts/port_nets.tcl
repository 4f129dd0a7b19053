# Ports that share a net
# Synthesis drives outputs of equal value from one net, and every constant
# output from one tie cell. At the level above, such ports would join nets
# that the netlist keeps apart (the top's LVS saw them as shorts), so each
# port after the first gets a net of its own: from a tie cell of its own
# when the value is constant, else through a buffer from the shared net.
# A constant port keeps its tie to itself. The cells that shared it move to
# a new net with a tie of their own, since a port buffer behind the shared
# tie would leave an internal net under the port's name (ctl_bresp[0] at the
# top, which also fed SRAM data bits), and the netlist would then give the
# port two drivers.

proc separate_port_nets {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set ties 0
  set buffers 0
  foreach net [$block getNets] {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0 || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie $iterm
      }
    }
    if {[llength $bterms] < 2 && $tie eq ""} {
      continue
    }
    # An input port keeps the net; otherwise the first output in name order.
    set inputs [lmap bterm $bterms {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
    if {[llength $inputs] > 1} {
      error "ports [lmap b $inputs {$b getName}] are inputs on one net"
    }
    set outputs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [lmap bterm $bterms {expr {[$bterm getIoType] eq "INPUT" ? [continue] : $bterm}}]]
    set moved [expr {[llength $inputs] ? $outputs : [lrange $outputs 1 end]}]

    if {$tie ne "" && [llength $outputs] && ![llength $inputs]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads]} {
        set name [string map {[ _ ] _} [$net getName]]
        set own [odb::dbNet_create $block "tie_net_$name"]
        set cell [odb::dbInst_create $block [[$tie getInst] getMaster] "tie_$name"]
        [$cell findITerm [[$tie getMTerm] getName]] connect $own
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $own
        }
        incr ties
      }
    }
    foreach bterm $moved {
      set name [string map {[ _ ] _} [$bterm getName]]
      set own [odb::dbNet_create $block "port_net_$name"]
      $bterm disconnect
      $bterm connect $own
      if {$tie ne ""} {
        set cell [odb::dbInst_create $block [[$tie getInst] getMaster] "port_tie_$name"]
        [$cell findITerm [[$tie getMTerm] getName]] connect $own
        incr ties
      } else {
        set cell [odb::dbInst_create $block $buffer "port_buf_$name"]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $own
        incr buffers
      }
    }
  }
  puts "ports: $ties tie cells and $buffers buffers give shared ports nets of their own"
}

# Every port that switches must meet exactly one buffer, which buffer_ports
# puts there. Clock ports, constant outputs and ports that drive nothing are
# left out. Returns the ports without one.
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] == 1 && [string match TIE* [lindex $masters 0]]} {
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [lindex $masters 0]]} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}

# A buffer between one port and the rest of its net, placed at the port, for
# the ports that buffer_ports leaves out
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    "port_buf_[string map {[ _ ] _} [$bterm getName]]"]
  set net [$bterm getNet]
  set own [odb::dbNet_create $block "port_net_[string map {[ _ ] _} [$bterm getName]]"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $own
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own
  } else {
    $bterm disconnect
    $bterm connect $own
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $own
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
