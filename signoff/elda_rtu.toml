# Elda-RTU top: sign-off configuration
include = "signoff/elda_rtu.limits.toml"
design = "designs/elda_rtu.json"
patience = 4

[files]
synth = "build/elda_rtu/results/1_2_yosys.v"
odb = "build/elda_rtu/results/6_final.odb"
gds = "build/elda_rtu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elda_rtu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/elda_rtu.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Scan ports in the shift mode; the specification gives budgets for the functional ports only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "elda_tile"
lef = "build/elda_tile/views/elda_tile.lef"
gds = "build/elda_tile/results/6_final.gds"
lib = { slow = "build/elda_tile/views/elda_tile_slow.lib", typical = "build/elda_tile/views/elda_tile_typ.lib", fast = "build/elda_tile/views/elda_tile_fast.lib" }

# The hand-off views committed under views/, which 'make views' writes again
# from the routed top
[[rebuilt]]
committed = "views/elda_rtu.lef"
built = "build/views/elda_rtu/elda_rtu.lef"

[[rebuilt]]
committed = "views/elda_rtu_*.lib"
built = "build/views/elda_rtu/elda_rtu_*.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and test_mode only opens the clock gates"

[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]",
  "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are one bit wide and word aligned, so the byte offset and the upper write bits are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control_enable", "u_apb.idle_now", "u_apb.u_snapshot_handshake.acknowledge_toggle", "u_apb.u_snapshot_handshake.request_toggle"]
reason = "single-bit levels and handshake toggles, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "raw core reset into its synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset_sync.stage1"]
reason = "raw APB reset into its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_apb.core_in_reset", "u_apb.u_apb_reset_sync.reset_n"]
reason = "each domain's reset state, seen by the other domain through a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.tests_held", "u_apb.levels_held", "u_apb.leaves_held", "u_apb.hits_held"]
to = ["u_apb.tests_snapshot", "u_apb.levels_snapshot", "u_apb.leaves_snapshot", "u_apb.hits_snapshot"]
reason = "counter copies held in the core domain, loaded on the synchronised snapshot toggle"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs, cut by a false path in the functional mode, where scan_en holds every flop on its functional input"
