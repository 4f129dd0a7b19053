# Bad hand-off constraints for scripts/handoff.sh --self-test, appended to the
# top's func SDC at SS: 5 ps less uncertainty for setup and for hold, so every
# slack reads back 5 ps above sign-off's, positive but beyond the tolerance.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 3 [all_clocks]
