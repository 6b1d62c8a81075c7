include = "signoff/nsu_partition.limits.toml"
design = "designs/nsu_partition.json"
patience = 3

[files]
synth = "build/nsu_partition/synth.v"
odb = "build/nsu_partition/final.odb"
gds = "build/nsu_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsu_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsu_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
