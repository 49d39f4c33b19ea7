include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rtu_top/1_synth.v"
odb = "build/rtu_top/6_final.odb"
gds = "build/rtu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.shift.sdc"]

[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/rtu_tile.lef"
gds = "build/rtu_tile/6_final.gds"
lib = { slow = "build/rtu_tile/rtu_tile_slow.lib", typical = "build/rtu_tile/rtu_tile_typical.lib", fast = "build/rtu_tile/rtu_tile_fast.lib" }

# Scan ports get half the period in both modes. In shift mode the other
# ports keep their functional shares of the 10 ns period.
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ray_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["l1_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["tex_*"]
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in its own domain"

[[mutants.keep]]
module = "rtu_tile"
reason = "the tile is a hardened block with its own bench and mutant check in signoff/rtu_tile.toml"

# Request fields that are 0 by the request layout: the beat address is 32-byte
# aligned, tag [5:0] is 0 and [63:48] is 0.
[[allow]]
what = "constant_output"
names = [
  "l1_req_data[0]", "l1_req_data[1]", "l1_req_data[2]", "l1_req_data[3]", "l1_req_data[4]", "l1_req_data[32]", "l1_req_data[33]", "l1_req_data[34]",
  "l1_req_data[35]", "l1_req_data[36]", "l1_req_data[37]", "l1_req_data[48]", "l1_req_data[49]", "l1_req_data[50]", "l1_req_data[51]", "l1_req_data[52]",
  "l1_req_data[53]", "l1_req_data[54]", "l1_req_data[55]", "l1_req_data[56]", "l1_req_data[57]", "l1_req_data[58]", "l1_req_data[59]", "l1_req_data[60]",
  "l1_req_data[61]", "l1_req_data[62]", "l1_req_data[63]",
]
reason = "fields of l1_req_data that the request layout fixes at 0 (doc/plan.rst, Data formats)"

# CTRL and ROOT store csr_wdata [31:6] and [0], and the returned tag's low six
# bits are the request's zero bits.
[[allow]]
what = "unread_input"
names = [
  "csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "l1_ret_tag[0]", "l1_ret_tag[1]", "l1_ret_tag[2]",
  "l1_ret_tag[3]", "l1_ret_tag[4]", "l1_ret_tag[5]",
]
reason = "register write bits [5:1], which no register stores, and tag bits [5:0], which are 0 in every request"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.done"]
reason = "the register port's four-phase handshake: the request into clk and the done back into csr_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.address_hold", "u_csr.write_hold", "u_csr.wdata_hold"]
to = ["u_csr.ray_enable", "u_csr.root_address", "u_csr.read_data"]
reason = "held stable while the request is high, and read on clk only in the cycle that the synchronized request issues the access"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
to = ["u_csr.csr_rdata"]
reason = "stable from the clk-side done until the request drops, and taken on csr_clk only after the synchronized done"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data into the tiles' chains, whose scan muxes take it only in shift mode"
