include = "signoff/imsic_top.limits.toml"
design = "designs/imsic_top.json"
name = "imsic_top-$revision"

[vars]
revision = "base"

[files]
synth = "build/imsic_top/$revision/1_2_yosys.v"
odb = "build/imsic_top/$revision/final.odb"
gds = "build/imsic_top/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imsic_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/imsic_top.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "imsic_cluster"
lef = "build/imsic_cluster/$revision/imsic_cluster.lef"
gds = "build/imsic_cluster/$revision/final.gds"
lib = { slow = "build/imsic_cluster/$revision/imsic_cluster_slow.lib", fast = "build/imsic_cluster/$revision/imsic_cluster_fast.lib", typical = "build/imsic_cluster/$revision/imsic_cluster_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains 0 to 3 after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctl_n"]
reason = "asynchronous resets at the pins, synchronized by u_core_reset_sync, u_ctl_reset_seen and u_ctl_reset_sync"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeram7_256x32 = 2.0
