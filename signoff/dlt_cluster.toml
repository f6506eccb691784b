include = ["signoff/dlt_cluster.limits.toml", "signoff/dlt_cluster.common.toml"]
design = "designs/dlt_cluster.json"
patience = 4

[files]
synth = "build/dlt_cluster/1_synth.v"
odb = "build/dlt_cluster/6_final.odb"
gds = "build/dlt_cluster/6_final.gds"

