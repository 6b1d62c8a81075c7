include = "signoff/nsu_top.limits.toml"
design = "designs/nsu_top.json"
patience = 4

[files]
synth = "build/nsu_top/synth.v"
odb = "build/nsu_top/eco.odb"
gds = "build/nsu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsu_top.func.case.sdc", "constraints/nsu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsu_top.shift.case.sdc", "constraints/nsu_top.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_e*"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_m*"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "inj_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "gate_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "volt_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "nsu_partition"
lef = "build/nsu_partition/views/nsu_partition.lef"
gds = "build/nsu_partition/final.gds"
lib = { slow = "build/nsu_partition/views/nsu_partition_slow.lib", typical = "build/nsu_partition/views/nsu_partition_typ.lib", fast = "build/nsu_partition/views/nsu_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
modes = ["func"]
reason = "rst_n is released through two-stage reset synchronisers on clk and on clk_csr, the second clearing the register port's acknowledge synchroniser so that an acknowledge in flight cannot end a transfer during rst_n, and rst_csr_n through one on clk_csr"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_q", "u_csr.acknowledge_q"]
reason = "four-phase handshake of the register port: the request goes to clk and the acknowledge back to clk_csr, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["desc_access_address", "desc_access_wdata", "desc_access_write", "u_descriptor_store.enable_target"]
reason = "address, write data and direction are held in clk_csr from the cycle before the request rises until the acknowledge returns, and clk uses them only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data_q"]
to = ["csr_rdata"]
reason = "read data is held in clk from the acknowledge until the request falls, and clk_csr captures it only on the synchronised acknowledge"
