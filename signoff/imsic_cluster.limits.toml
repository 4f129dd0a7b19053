# imsic_cluster: the hart-cluster partition, hardened once and placed four times.
# Figures are the specification's: 850 MHz core clock at SS, scan shift at 100 MHz,
# signals on M1-M6, and 1% of the 3% static IR-drop limit (the top takes 2%).
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells of the partition

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 122.04 x 112.32 um, which gives the specification's 52%
# utilization (cells over the core less the macros); the final revision keeps it.
[[goal]]
figure = "die_area_um2"
min = 13705
max = 13710
