include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/1_synth.v"
odb = "build/rtu_tile/6_final.odb"
gds = "build/rtu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]

# Tile pins face registers in the top's spine, which keeps 65% of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# In shift mode every port keeps the same 65% share of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Request fields that are 0 by the request layout: the beat address is 32-byte
# aligned, tag [5:0] is 0, tag [15:12] is 0 inside the tile, and [63:48] is 0.
[[allow]]
what = "constant_output"
names = [
  "req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[32]", "req_data[33]", "req_data[34]",
  "req_data[35]", "req_data[36]", "req_data[37]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]",
  "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]",
  "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]",
]
reason = "fields of req_data that the request layout fixes at 0 (doc/plan.rst, Data formats)"

# The root address is 64-byte aligned, and the returned tag's low six bits are
# the request's zero bits.
[[allow]]
what = "unread_input"
names = [
  "ray_in_data[320]", "ray_in_data[321]", "ray_in_data[322]", "ray_in_data[323]", "ray_in_data[324]", "ray_in_data[325]", "ret_tag[0]", "ret_tag[1]",
  "ret_tag[2]", "ret_tag[3]", "ret_tag[4]", "ret_tag[5]",
]
reason = "root address bits [5:0] of a 64-byte aligned node and tag bits [5:0], which are 0 in every request"
