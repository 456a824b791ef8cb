include = ["signoff/txdfe_top.limits.toml", "signoff/txdfe_top.power.toml"]
design = "design.json"
# The top holds 16 tiles in a 937 x 232 um outline, so every tool gets three times its time-out.
patience = 3

# top is the closed database and leak its recovery. The tiles are the
# recovered tile, whose own run is tile_report.
[vars]
top = "build/flow/txdfe_top/results/asap7/txdfe_top/base"
leak = "build/flow/txdfe_top/results/asap7/txdfe_top/leak"
tile = "build/flow/txdfe_tile/results/asap7/txdfe_tile/leak"
tile_report = "build/signoff/txdfe_tile_leakage/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/txdfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/txdfe_top.sdc"]

[files]
synth = "$top/1_2_yosys.v"
odb = "$leak/6_final.odb"
gds = "$leak/6_final.gds"

# Only Vt flavours change: every cell keeps its place and its nets, so no wire
# is touched, and the clock tree keeps its cells.
[frozen]
start = "$top/6_final.odb"
keep = ["logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "leakage recovery on the closed top swaps cells between Vt flavours of one footprint"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "txdfe_tile"
lef = "$tile/txdfe_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/txdfe_tile_slow.lib", typical = "$tile/txdfe_tile_typ.lib", fast = "$tile/txdfe_tile_fast.lib" }
report = "$tile_report"

# Budgets in shift, where the locked ones do not apply: the interface ports keep
# their func budgets, and the scan ports leave 40% of the 5 ns period outside.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mdm_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and resets: drivers and loads only.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "txdfe_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement, with the tiles' chains; the RTL ties each tile's scan_in to 0 and the stitching drives it from the chain, which the tile reads only while scan_en is 1"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each taken by a two-flop synchroniser in the clk and the pclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so the tester drives the resets from the pins"

# APB COMMAND HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_cross.request_toggle", "u_cross.acknowledge_toggle"]
reason = "request and acknowledge toggles, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command", "u_apb.low_held", "u_cross.answer", "u_nco_regs.*"]
reason = "command, answer and staged NCO words are held until the synchronised toggle has been seen"

# TARGETS
# Power and leakage below the closed top's run (txdfe_top-8, 272.003 and
# 0.3121 mW), and no worst slack below it (+10.0 ps setup, +6.6 ps hold), each
# slack taken 0.1 ps down: the recovery leaves every path under its guard as it
# was.
[[goal]]
figure = "power_mw"
max = 272.00

[[goal]]
figure = "leakage_power_mw"
max = 0.3120

[[goal]]
figure = "setup_slack_ns"
min = 0.0099

[[goal]]
figure = "hold_slack_ns"
min = 0.0065
