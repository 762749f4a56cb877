# niltava_me: macros and crossings, shared by every level and by the closed and recovered databases. The design
# description and the modes, which carry the period of clk, are each speed grade's own.

# Memories: the kit's macros with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Clock-domain crossings between clk and reg_clk, and the two reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.stat_req", "u_cfg_core.cfg_ack", "u_cfg_core.cfg_needed", "u_cfg_core.stat_ack"]
reason = "four-phase handshake levels, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.rst_n_sync"]
reason = "the core's synchronised reset, read as a level by the register port so that STATUS answers at once during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
reason = "CONTROL holding register, written only while the request and the acknowledge are both low; the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.stat_hold"]
reason = "STATUS snapshot, loaded only on the synchronised request's rising edge; the register port reads it on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own domain through a two-flop synchroniser and is applied synchronously"

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved bits of both SEARCH beats, and of MAP_WRITE and MAP_SWAP, which the block ignores"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL has four bits; the other write-data bits are ignored"
