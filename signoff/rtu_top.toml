include = "signoff/rtu_top.limits.toml"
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

[[crossing]]
scheme = "synchroniser"
from = ["csr_req"]
reason = "the register request is asynchronous to clk; the core side samples it through a two-flop synchronizer and reads address and data only while it is held"

[[mutants.keep]]
module = "rtu_tile"
reason = "the tile is a hardened block with its own bench and mutant check in signoff/rtu_tile.toml"
