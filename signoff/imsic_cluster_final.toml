include = "signoff/imsic_cluster.limits.toml"
design = "designs/imsic_cluster_final.json"
name = "imsic_cluster-$revision"

[vars]
revision = "final"
base = "build/imsic_cluster/base"

# Same ports, pins and outline as the base revision
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both revisions ship on one floorplan, so the final revision keeps the base revision's ports, pins, pin order and outline"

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

[[allow]]
what = "constant_output"
names = ["cfg_rsp_data[10]", "cfg_rsp_data[11]", "cfg_rsp_data[12]", "cfg_rsp_data[13]", "cfg_rsp_data[14]", "cfg_rsp_data[15]", "cfg_rsp_data[16]", "cfg_rsp_data[17]", "cfg_rsp_data[18]", "cfg_rsp_data[19]", "cfg_rsp_data[20]", "cfg_rsp_data[21]", "cfg_rsp_data[22]", "cfg_rsp_data[23]", "cfg_rsp_data[24]", "cfg_rsp_data[25]", "cfg_rsp_data[26]", "cfg_rsp_data[27]", "cfg_rsp_data[28]", "cfg_rsp_data[29]", "cfg_rsp_data[30]", "cfg_rsp_data[31]"]
reason = "no configuration register of the partition is wider than 10 bits, so the upper bits of a response are always zero"

[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[10]", "cfg_req_wdata[11]", "cfg_req_wdata[12]", "cfg_req_wdata[13]", "cfg_req_wdata[14]", "cfg_req_wdata[15]", "cfg_req_wdata[16]", "cfg_req_wdata[17]", "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "no configuration register of the partition is wider than 10 bits, so the upper bits of a write are never read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset at the pin, synchronized by u_reset_sync"

[power]
macro_mw.fakeram_256x128 = 4.0

# Line latencies that the specification's final revision keeps with moderation off
[[goal]]
figure = "bench_msi_to_irq_cycles"
max = 11

[[goal]]
figure = "bench_claim_to_top_cycles"
max = 10
