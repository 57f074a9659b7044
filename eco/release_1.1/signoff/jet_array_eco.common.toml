design = "eco/jet_array_eco.json"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/jet_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_array.sdc"]

# The register map has no field above bit 15: the identifier 0x4A455401 is
# the only register with bits there, and those that are 0 in it are constant
# (Interface, Register map).
[[allow]]
what = "constant_output"
names = ["csr_rdata[17]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[23]",
  "csr_rdata[24]", "csr_rdata[26]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "read data bits above 15 come from the identifier alone, and these are 0 in it"

# No writable field reaches bit 15: ET_THRESHOLD is [14:0], the cuts [7:0].
[[allow]]
what = "unread_input"
names = ["csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
  "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
  "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no writable register has a field above bit 14"

# Crossings between clk and reg_clk, and the reset inputs (Interface, Reset
# and Configuration in force). The configuration and the counter snapshot
# cross as held words under a four-phase handshake: request (reg_clk) and
# acknowledge (clk) each pass a two-flop synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_transfer.request", "u_config_transfer.acknowledge"]
reason = "the four-phase handshake of the configuration transfer, one two-flop synchroniser each way"

[[crossing]]
scheme = "qualified"
from = ["u_config_transfer.request_data"]
to = ["u_config_transfer.staged"]
reason = "held by the register side from the request until the acknowledge returns; staged loads only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config_transfer.counter_snapshot"]
to = ["u_config_transfer.counter_shadow"]
reason = "held by the clk side from the acknowledge until the request falls; the shadow loads only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage"]
reason = "rst_n is asynchronous and passes a two-flop synchroniser before it acts"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_sync.first_stage"]
reason = "reg_rst_n is asynchronous and passes a two-flop synchroniser before it acts"
