include = "signoff/pipit_top.limits.toml"
design = "designs/pipit_top.json"

[files]
synth = "build/flow/pipit_top/results/asap7/pipit_top/base/1_2_yosys.v"
odb = "build/flow/pipit_top/results/asap7/pipit_top/base/6_final.odb"
gds = "build/flow/pipit_top/results/asap7/pipit_top/base/6_final.gds"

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
