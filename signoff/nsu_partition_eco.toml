include = "signoff/nsu_partition.limits.toml"
design = "designs/nsu_partition_eco.json"
patience = 3

[files]
synth = "build/nsu_partition_eco/synth.v"
odb = "build/nsu_partition_eco/final.odb"
gds = "build/nsu_partition_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsu_partition.func.case.sdc", "constraints/nsu_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsu_partition.shift.case.sdc", "constraints/nsu_partition.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ret_*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "partition_id*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[frozen]
start = "build/nsu_partition/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The old write-back cells of both lanes that flow/eco_partition.tcl removes (its eco_removed.txt)
except = []
reason = "the write-back's rounding replaces the truncating logic between each lane's result and its SRAM write port; the removed cells are that logic and its antenna diodes, and nothing else may move"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
