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
