include = "signoff/imsic_cluster.limits.toml"
design = "designs/imsic_cluster.json"
name = "imsic_cluster-$revision"

[vars]
revision = "base"

[files]
synth = "build/imsic_cluster/$revision/1_synth.v"
odb = "build/imsic_cluster/$revision/final.odb"
gds = "build/imsic_cluster/$revision/final.gds"

[[macro]]
name = "fakeram_256x128"

[power]
macro_mw.fakeram_256x128 = 4.0
