include = "signoff/imsic_cluster.limits.toml"
design = "designs/imsic_cluster.json"
name = "imsic_cluster-$revision"

[vars]
revision = "base"

[files]
synth = "build/imsic_cluster/$revision/1_2_yosys.v"
odb = "build/imsic_cluster/$revision/final.odb"
gds = "build/imsic_cluster/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imsic_cluster.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/imsic_cluster.sdc"]
vars = { SDC_MODE = "shift" }

# Partition budgets of the plan: every port registered at the pin, 500 ps in and out
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x128"

# The top's tables, which the top-level testbench around the partition needs
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into six chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset at the pin, synchronized by u_reset_sync"

[power]
macro_mw.fakeram_256x128 = 4.0
