# Bad copies of a stitched database for scripts/scan_shift.py, which must fail on each.
# SCAN_BREAK=chain: one scan flop's SI is moved to the output of the flop two
# places up its chain, so that chain skips a flop.
# SCAN_BREAK=gate: one clock gate's test enable is moved to its functional
# enable, so scan_en no longer opens it.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [expr {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]}]
}

set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]]

switch $::env(SCAN_BREAK) {
  chain {
    foreach flop $flops {
      set up [driver_of [[$flop findITerm SI] getNet]]
      if {![is_scan_flop $up]} {
        continue
      }
      set two_up [driver_of [[$up findITerm SI] getNet]]
      if {[is_scan_flop $two_up]} {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect [[$two_up findITerm QN] getNet]
        puts "scan_break: SI of [$flop getName] now on QN of [$two_up getName], skipping [$up getName]"
        break
      }
    }
  }
  gate {
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect [[$inst findITerm ENA] getNet]
        puts "scan_break: SE of [$inst getName] now on its ENA"
        break
      }
    }
  }
  default {
    error "SCAN_BREAK must be chain or gate"
  }
}
if {![info exists si] && ![info exists se]} {
  error "scan_break: nothing to break"
}

write_db $::env(BAD_ODB)
