include = "signoff/dlt_cluster.limits.toml"
design = "designs/dlt_cluster.json"
patience = 4

[files]
synth = "build/dlt_cluster/1_synth.v"
odb = "build/dlt_cluster/6_final.odb"
gds = "build/dlt_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlt_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlt_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dlt_ram2p_128x64"
lef = "views/dlt_ram2p_128x64.lef"
lib = { typical = "views/dlt_ram2p_128x64.lib" }
model = ["models/dlt_ram2p_128x64.sv"]

[[macro]]
name = "dlt_tracker"
lef = "build/dlt_tracker/abstract/dlt_tracker.lef"
gds = "build/dlt_tracker/6_final.gds"
lib = { slow = "build/dlt_tracker/abstract/dlt_tracker_ss.lib", typical = "build/dlt_tracker/abstract/dlt_tracker_tt.lib", fast = "build/dlt_tracker/abstract/dlt_tracker_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"
