# Bad sign-off report for scripts/handoff.sh --self-test: the top's hold
# figure of shift at SS taken out
del(.figures.hold_slack_shift_SS_ns)
