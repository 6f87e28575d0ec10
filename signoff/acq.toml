include = "signoff/acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/acq/1_synth.v"
odb = "build/acq/6_final.odb"
gds = "build/acq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en and scan_mode are 0 in use"
