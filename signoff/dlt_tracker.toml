include = "signoff/dlt_tracker.limits.toml"
design = "designs/dlt_tracker.json"

[files]
synth = "build/dlt_tracker/1_synth.v"
odb = "build/dlt_tracker/6_final.odb"
gds = "build/dlt_tracker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlt_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlt_tracker.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"
