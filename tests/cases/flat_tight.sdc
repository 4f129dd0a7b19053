# Bad constraints for scripts/flat_timing.sh: the top's own with margins
# that no layout meets, so setup and hold fail everywhere

source constraints/imsic_top.sdc
set_clock_uncertainty -setup 1200 [all_clocks]
set_clock_uncertainty -hold 1200 [all_clocks]
