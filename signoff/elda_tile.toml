# Elda-RTU tile: sign-off configuration
include = "signoff/elda_tile.limits.toml"
design = "designs/elda_tile.json"
patience = 2

[files]
synth = "build/elda_tile/results/1_2_yosys.v"
odb = "build/elda_tile/results/6_final.odb"
gds = "build/elda_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elda_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/elda_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets of the tile, derived from the top floorplan in the specification
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and test_mode only opens the clock gates"

# The top's SRAMs, for the bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "the top ties every tile_index bit to a tie cell, and its floorplan script stops unless each bit is tied"
