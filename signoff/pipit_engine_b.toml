include = "signoff/pipit_engine.limits.toml"
design = "designs/pipit_engine_b.json"

# revision B, the metal-only respin of revision A's routed engine
[vars]
engine = "build/respin/pipit_engine_b"
base = "build/flow/pipit_engine/results/asap7/pipit_engine/base"

[files]
synth = "$engine/1_2_yosys.v"
odb = "$engine/6_final.odb"
gds = "$engine/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9"]
reason = "revision B goes in on spare cells: only connections and their wires on M1 to M6 change, and the layers above the engine stay the top's"

# port budgets: half a period on each side of the engine's pin edge
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/pipit_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["cfg_thresh[3]"]
reason = "THRESH holds T_INIT in bits 2:0 and T_MIN in bits 6:4, so bit 3 of the engine's copy has no reader"
