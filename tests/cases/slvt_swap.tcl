# Bad copy of a placed database for scripts/figures.py: every other logic
# cell swapped to its SLVT twin, which puts the share near 50%.

read_db $::env(GOOD_ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
write_db $::env(BAD_ODB)
