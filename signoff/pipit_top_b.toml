include = "signoff/pipit_top.limits.toml"
design = "designs/pipit_top_b.json"

# Revision B, the metal-only respin of the top's routed base on engine
# revision B. The base is the respin's own copy of the routed top that it
# was built on (RESPIN_TOP_BASE of the respin's make), so the frozen check
# judges B against exactly that database.
[vars]
top = "build/respin_top/pipit_top_b"
engine = "build/respin_top/engine_b"
base = "build/respin_top/pipit_top_b/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "revision B goes in on spare cells: only connections and their wires on M1 to M7 change, and the supply straps on M8 and M9 stay as they are"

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

# Revision B's crossing captures for bit 2 of the clear mask and of the
# status word are spare flops, which the committed crossing constraints do
# not name. The respin writes their bounds, as the committed ones, for the
# flops that its plan took.
[[mode]]
name = "func"
sdc = ["constraints/pipit_top.func.sdc", "build/respin_top/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_top.shift.sdc", "build/respin_top/crossings.sdc"]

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

# engine revision B: its views as the top's respin writes them from the engine respin's database
[[macro]]
name = "pipit_engine"
lef = "$engine/pipit_engine.lef"
gds = "$engine/6_final.gds"
lib = { slow = "$engine/pipit_engine_slow.lib", typical = "$engine/pipit_engine_typical.lib", fast = "$engine/pipit_engine_fast.lib" }

# APB words (Interface, section Registers)
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "paddr[1:0] is ignored, and no register has a writable bit above bit 15 (FLIPS is the widest, 16 bits)"

# crossings between pclk and clk (Interface, sections Configuration writes and Status and events)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.clear_req", "u_apb_regs.config_req", "u_apb_regs.status_ack", "u_core_regs.config_ack", "u_core_regs.status_req"]
reason = "toggles of the configuration, clear and status handshakes, each into a two-stage synchronizer (pipit_sync) of the other domain"

# Bit 2 of the clear mask and bit 34 of the status word are spare flops in
# revision B, named as the respin's plan placed them on this base.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_flips.q", "u_apb_regs.u_limit.q", "u_apb_regs.u_thresh.q", "u_apb_regs.u_weights.q", "u_apb_regs.clear_mask", "u_core_regs.u_status.q", "spare_apb1_sdfhx1_1", "spare_events1_sdfhx1_1"]
reason = "configuration words, clear mask and status word, held in their source registers until the other domain has synchronized the toggle that loads its capture register"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_resets.u_clk_rst_sync.stage1", "u_resets.u_pclk_rst_sync.stage1"]
reason = "the core reset pin, asynchronous, into a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_resets.u_clk_presetn_sync.stage1", "u_resets.u_pclk_presetn_sync.stage1"]
reason = "the APB reset pin, asynchronous, into a reset synchronizer in each domain"
