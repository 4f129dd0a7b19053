include = "signoff/imsic_top.limits.toml"
design = "designs/imsic_top.json"
name = "imsic_top-$revision"

[vars]
revision = "base"

[files]
synth = "build/imsic_top/$revision/1_synth.v"
odb = "build/imsic_top/$revision/final.odb"
gds = "build/imsic_top/$revision/final.gds"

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

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeram7_256x32 = 2.0
