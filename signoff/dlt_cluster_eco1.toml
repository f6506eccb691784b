include = ["signoff/dlt_cluster.limits.toml", "signoff/dlt_cluster.common.toml"]
name = "dlt_cluster_eco1"
design = "designs/dlt_cluster.json"
patience = 4

# The ECO runs from the copy of the sources that make eco1-sources patches,
# whose build link leads back to the project's build folder.
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

[frozen]
start = "build/dlt_cluster/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a late change on the routed top of release 1.2: only the changed registers' logic, its placement in free sites, its clock and scan joins and the touched nets' routing may differ"

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
