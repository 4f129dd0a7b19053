# Bad hand-off constraints for scripts/handoff.sh --self-test, appended to the
# top's shift SDC at SS: scan_en held at the port again. OpenSTA then passes
# no rising edge through the clock gates, ctl_clk loses the divider gate's
# delay, and hold reads back far below zero.
set_case_analysis 1 [get_ports scan_en]
