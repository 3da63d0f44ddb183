include = "signoff/pipit_engine.limits.toml"
design = "designs/pipit_engine.json"

[files]
synth = "build/flow/pipit_engine/results/asap7/pipit_engine/base/1_2_yosys.v"
odb = "build/flow/pipit_engine/results/asap7/pipit_engine/base/6_final.odb"
gds = "build/flow/pipit_engine/results/asap7/pipit_engine/base/6_final.gds"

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
