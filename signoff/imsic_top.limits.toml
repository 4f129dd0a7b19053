# imsic_top: MSI ingress, translation, notice queue, control port and routing,
# with the four imsic_cluster partitions as hardened blocks.
# Figures are the specification's: 850 MHz core clock at SS, control clock divided by 2,
# scan shift at 100 MHz, signals up to M7 with M8-M9 for power, and 2% of the 3%
# static IR-drop limit (each partition takes 1%).
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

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

# Port budgets in functional mode
[[timing.port]]
name = "msi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency, from the top-level bench's sustained workload and latency runs
[[goal]]
figure = "bench_ingress_cycles_per_msi"
max = 1.0

[[goal]]
figure = "bench_cluster_cycles_per_msi"
max = 4.0

[[goal]]
figure = "bench_cluster_cycles_per_claim"
max = 4.0

[[goal]]
figure = "bench_msi_to_irq_cycles"
max = 11

[[goal]]
figure = "bench_claim_to_top_cycles"
max = 10

# Outline at RTL freeze: 524.99 x 328.05 um (1.60:1), the four partitions in a row
# along the north edge with channels under 10 um; the final revision keeps it.
[[goal]]
figure = "die_area_um2"
min = 172220
max = 172225
