# niltava_me: modes, macros, crossings and the power feed, shared by the closed and the recovered database
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/niltava_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/niltava_me_shift.sdc"]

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

# IR drop: the encoder's M8 straps cross our M7 straps every 40 um (y = 20, 60, 100 and 140 um), and each
# crossing is a feed point. Our M7 straps stand every 10.8 um (VDD from x = 4.724 um, VSS from 4.052 um),
# so every strap gets four points. The points follow the present core of 265.3 x 166.1 um.
[power]
sources.VDD = [
    ["M7", 4.724, 20.0], ["M7", 15.524, 20.0], ["M7", 26.324, 20.0], ["M7", 37.124, 20.0], ["M7", 47.924, 20.0],
    ["M7", 58.724, 20.0], ["M7", 69.524, 20.0], ["M7", 80.324, 20.0], ["M7", 91.124, 20.0], ["M7", 101.924, 20.0],
    ["M7", 112.724, 20.0], ["M7", 123.524, 20.0], ["M7", 134.324, 20.0], ["M7", 145.124, 20.0], ["M7", 155.924, 20.0],
    ["M7", 166.724, 20.0], ["M7", 177.524, 20.0], ["M7", 188.324, 20.0], ["M7", 199.124, 20.0], ["M7", 209.924, 20.0],
    ["M7", 220.724, 20.0], ["M7", 231.524, 20.0], ["M7", 242.324, 20.0], ["M7", 253.124, 20.0], ["M7", 263.924, 20.0],
    ["M7", 4.724, 60.0], ["M7", 15.524, 60.0], ["M7", 26.324, 60.0], ["M7", 37.124, 60.0], ["M7", 47.924, 60.0],
    ["M7", 58.724, 60.0], ["M7", 69.524, 60.0], ["M7", 80.324, 60.0], ["M7", 91.124, 60.0], ["M7", 101.924, 60.0],
    ["M7", 112.724, 60.0], ["M7", 123.524, 60.0], ["M7", 134.324, 60.0], ["M7", 145.124, 60.0], ["M7", 155.924, 60.0],
    ["M7", 166.724, 60.0], ["M7", 177.524, 60.0], ["M7", 188.324, 60.0], ["M7", 199.124, 60.0], ["M7", 209.924, 60.0],
    ["M7", 220.724, 60.0], ["M7", 231.524, 60.0], ["M7", 242.324, 60.0], ["M7", 253.124, 60.0], ["M7", 263.924, 60.0],
    ["M7", 4.724, 100.0], ["M7", 15.524, 100.0], ["M7", 26.324, 100.0], ["M7", 37.124, 100.0], ["M7", 47.924, 100.0],
    ["M7", 58.724, 100.0], ["M7", 69.524, 100.0], ["M7", 80.324, 100.0], ["M7", 91.124, 100.0], ["M7", 101.924, 100.0],
    ["M7", 112.724, 100.0], ["M7", 123.524, 100.0], ["M7", 134.324, 100.0], ["M7", 145.124, 100.0], ["M7", 155.924, 100.0],
    ["M7", 166.724, 100.0], ["M7", 177.524, 100.0], ["M7", 188.324, 100.0], ["M7", 199.124, 100.0], ["M7", 209.924, 100.0],
    ["M7", 220.724, 100.0], ["M7", 231.524, 100.0], ["M7", 242.324, 100.0], ["M7", 253.124, 100.0], ["M7", 263.924, 100.0],
    ["M7", 4.724, 140.0], ["M7", 15.524, 140.0], ["M7", 26.324, 140.0], ["M7", 37.124, 140.0], ["M7", 47.924, 140.0],
    ["M7", 58.724, 140.0], ["M7", 69.524, 140.0], ["M7", 80.324, 140.0], ["M7", 91.124, 140.0], ["M7", 101.924, 140.0],
    ["M7", 112.724, 140.0], ["M7", 123.524, 140.0], ["M7", 134.324, 140.0], ["M7", 145.124, 140.0], ["M7", 155.924, 140.0],
    ["M7", 166.724, 140.0], ["M7", 177.524, 140.0], ["M7", 188.324, 140.0], ["M7", 199.124, 140.0], ["M7", 209.924, 140.0],
    ["M7", 220.724, 140.0], ["M7", 231.524, 140.0], ["M7", 242.324, 140.0], ["M7", 253.124, 140.0], ["M7", 263.924, 140.0],
]
sources.VSS = [
    ["M7", 4.052, 20.0], ["M7", 14.852, 20.0], ["M7", 25.652, 20.0], ["M7", 36.452, 20.0], ["M7", 47.252, 20.0],
    ["M7", 58.052, 20.0], ["M7", 68.852, 20.0], ["M7", 79.652, 20.0], ["M7", 90.452, 20.0], ["M7", 101.252, 20.0],
    ["M7", 112.052, 20.0], ["M7", 122.852, 20.0], ["M7", 133.652, 20.0], ["M7", 144.452, 20.0], ["M7", 155.252, 20.0],
    ["M7", 166.052, 20.0], ["M7", 176.852, 20.0], ["M7", 187.652, 20.0], ["M7", 198.452, 20.0], ["M7", 209.252, 20.0],
    ["M7", 220.052, 20.0], ["M7", 230.852, 20.0], ["M7", 241.652, 20.0], ["M7", 252.452, 20.0], ["M7", 263.252, 20.0],
    ["M7", 4.052, 60.0], ["M7", 14.852, 60.0], ["M7", 25.652, 60.0], ["M7", 36.452, 60.0], ["M7", 47.252, 60.0],
    ["M7", 58.052, 60.0], ["M7", 68.852, 60.0], ["M7", 79.652, 60.0], ["M7", 90.452, 60.0], ["M7", 101.252, 60.0],
    ["M7", 112.052, 60.0], ["M7", 122.852, 60.0], ["M7", 133.652, 60.0], ["M7", 144.452, 60.0], ["M7", 155.252, 60.0],
    ["M7", 166.052, 60.0], ["M7", 176.852, 60.0], ["M7", 187.652, 60.0], ["M7", 198.452, 60.0], ["M7", 209.252, 60.0],
    ["M7", 220.052, 60.0], ["M7", 230.852, 60.0], ["M7", 241.652, 60.0], ["M7", 252.452, 60.0], ["M7", 263.252, 60.0],
    ["M7", 4.052, 100.0], ["M7", 14.852, 100.0], ["M7", 25.652, 100.0], ["M7", 36.452, 100.0], ["M7", 47.252, 100.0],
    ["M7", 58.052, 100.0], ["M7", 68.852, 100.0], ["M7", 79.652, 100.0], ["M7", 90.452, 100.0], ["M7", 101.252, 100.0],
    ["M7", 112.052, 100.0], ["M7", 122.852, 100.0], ["M7", 133.652, 100.0], ["M7", 144.452, 100.0], ["M7", 155.252, 100.0],
    ["M7", 166.052, 100.0], ["M7", 176.852, 100.0], ["M7", 187.652, 100.0], ["M7", 198.452, 100.0], ["M7", 209.252, 100.0],
    ["M7", 220.052, 100.0], ["M7", 230.852, 100.0], ["M7", 241.652, 100.0], ["M7", 252.452, 100.0], ["M7", 263.252, 100.0],
    ["M7", 4.052, 140.0], ["M7", 14.852, 140.0], ["M7", 25.652, 140.0], ["M7", 36.452, 140.0], ["M7", 47.252, 140.0],
    ["M7", 58.052, 140.0], ["M7", 68.852, 140.0], ["M7", 79.652, 140.0], ["M7", 90.452, 140.0], ["M7", 101.252, 140.0],
    ["M7", 112.052, 140.0], ["M7", 122.852, 140.0], ["M7", 133.652, 140.0], ["M7", 144.452, 140.0], ["M7", 155.252, 140.0],
    ["M7", 166.052, 140.0], ["M7", 176.852, 140.0], ["M7", 187.652, 140.0], ["M7", 198.452, 140.0], ["M7", 209.252, 140.0],
    ["M7", 220.052, 140.0], ["M7", 230.852, 140.0], ["M7", 241.652, 140.0], ["M7", 252.452, 140.0], ["M7", 263.252, 140.0],
]
