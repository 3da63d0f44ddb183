include = "signoff/pipit_top.limits.toml"
design = "designs/pipit_top.json"

[files]
synth = "build/flow/pipit_top/results/asap7/pipit_top/base/1_2_yosys.v"
odb = "build/flow/pipit_top/results/asap7/pipit_top/base/6_final.odb"
gds = "build/flow/pipit_top/results/asap7/pipit_top/base/6_final.gds"

# scan ports in the functional mode, where scan_en is held low
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[mode]]
name = "func"
sdc = ["constraints/pipit_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_top.shift.sdc"]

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

[[macro]]
name = "pipit_engine"
lef = "build/flow/pipit_engine/results/asap7/pipit_engine/base/pipit_engine.lef"
gds = "build/flow/pipit_engine/results/asap7/pipit_engine/base/6_final.gds"
lib = { slow = "build/flow/pipit_engine/results/asap7/pipit_engine/base/pipit_engine_slow.lib", typical = "build/flow/pipit_engine/results/asap7/pipit_engine/base/pipit_engine_typical.lib", fast = "build/flow/pipit_engine/results/asap7/pipit_engine/base/pipit_engine_fast.lib" }
