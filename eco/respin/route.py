# The respin's touched nets, routed alone. Every other wire is held as
# special wiring, which the router keeps out of its passes, because a
# detailed route of the whole block passed 16 GB.
import os
import re
import sys

import odb
from openroad import Design, Tech

TILE_UM = 10.0

env = os.environ
sys.path.insert(0, f"{env['PIPIT_ROOT']}/flow/common")
from wire_shapes import boxes, patches  # noqa: E402
results = env["RESULTS_DIR"]
tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} respin_message") != "0":
        raise SystemExit(f"{command.split()[0]}: {design.evalTclString('set respin_message')}")


tcl(f"set_thread_count {env['NUM_CORES']}")
for lef in [env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {results}/6_respin_patched.def")
block = design.getBlock()
with open(f"{env['REPORTS_DIR']}/6_respin_nets.txt") as stream:
    touched = {line.strip() for line in stream if line.strip()}


def steps_of(wire):
    """A wire as steps for the database's wire encoder."""
    pending = iter(patches(wire))
    steps = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(f"path {decoder.getLayer().getName()}")
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(f"junction {decoder.getJunctionValue()}")
        elif opcode == odb.dbWireDecoder.SHORT:
            steps.append(f"short {decoder.getJunctionValue()} {decoder.getLayer().getName()}")
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            steps.append(f"point {decoder.getJunctionId()} {x} {y}")
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            steps.append(f"point {decoder.getJunctionId()} {x} {y} {extension}")
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(f"techvia {decoder.getJunctionId()} {decoder.getTechVia().getName()}")
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(f"via {decoder.getJunctionId()} {decoder.getVia().getName()}")
        elif opcode == odb.dbWireDecoder.RECT:
            steps.append("rect " + " ".join(str(delta) for delta in next(pending)[2]))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE,
                        odb.dbWireDecoder.VWIRE):
            raise SystemExit(f"net {wire.getNet().getName()}: wire step {opcode} is not carried over")
    return steps


def route():
    tcl(f"global_route -verbose -congestion_report_file {env['REPORTS_DIR']}/6_respin_congestion.rpt")
    tcl(f"detailed_route -output_drc {drc} -droute_end_iter 20 -verbose 1")
    with open(drc) as stream:
        return re.findall(r"srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
                          stream.read())


# Held wiring, copied onto special wires. A special box of shape NONE
# reaches the router as a path extended by half its width at both ends, so
# the wire's own rectangle went in 9 nm long at each end on M2 and M3, and
# the router met the real ends at 16 corner-spacing spots. COREWIRE boxes
# go in as they are.
held = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in touched:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in boxes(wire):
        odb.dbSBox_create(special, *shape, "COREWIRE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"[INFO FLW-0997] Respin: {held} nets held as special wiring.", flush=True)

# The top was routed against the engine's abstract, which shows the shapes
# of the 2.16 um pin margin on M4 to M6 and the cuts on V3 to V5 up to
# 0.5 um inside the core (flow/pipit_engine/abstract.py). New wires keep off
# M4 to M6 up to 0.5 um inside the core, which keeps new cuts out of that
# band too, so that revision A's abstract stands for revision B. Without
# this, B3 ran five of its 48 nets through the margin. The band leaves each
# signal pin's own M4 track open by the pin's half height and 36 nm: a band
# over the pins crashed the session on signal 11 (B5's first two tries, with
# and without obstructions on the cut layers).
# The top's respin routes with the same script and has no such margin.
if block.getName() == "pipit_engine":
    core = block.getCoreArea()
    die = block.getDieArea()
    layers = block.getDataBase().getTech()
    band = core.xMin() + block.getDbUnitsPerMicron() // 2
    open_rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() == "M4" and shape.xMin() < band:
                    open_rows.append((shape.yMin() - 36, shape.yMax() + 36))
    bottom = die.yMin()
    for low, high in sorted(open_rows) + [(die.yMax(), die.yMax())]:
        if low > bottom:
            odb.dbObstruction_create(block, layers.findLayer("M4"), die.xMin(), bottom, band, low)
        bottom = max(bottom, high)
    for name in ("M5", "M6"):
        odb.dbObstruction_create(block, layers.findLayer(name), die.xMin(), die.yMin(), band, die.yMax())
    print(f"[INFO FLW-0890] Respin: pin margin kept out on M4 to M6 up to {band / block.getDbUnitsPerMicron():.2f} um, "
          f"{len(open_rows)} pin tracks left open.", flush=True)

# the touched nets, globally and then in detail
tcl(f"source {env['FASTROUTE_TCL']}")
drc = f"{env['REPORTS_DIR']}/6_respin_drc.rpt"
violations = route()

# A spare whose pin the router cannot reach past the held wiring is named
# for the plan to leave out, and the route fails.
if violations:
    blocked = set()
    for sources, *box in violations:
        x = (float(box[0]) + float(box[2])) / 2 * block.getDbUnitsPerMicron()
        y = (float(box[1]) + float(box[3])) / 2 * block.getDbUnitsPerMicron()
        pins = [iterm for name in re.findall(r"net:(\S+)", sources) if name in touched
                for iterm in block.findNet(name).getITerms() if iterm.getInst().getName().startswith("spare_")]
        if pins:
            nearest = min(pins, key=lambda iterm: abs(iterm.getBBox().xCenter() - x)
                          + abs(iterm.getBBox().yCenter() - y))
            blocked.add(nearest.getInst().getName())
    with open(env["RESPIN_BLOCKED"], "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(blocked)))
    raise SystemExit(f"the touched nets' route ends with {len(violations)} violations ({drc}); "
                     f"spares in the way: {' '.join(sorted(blocked)) or 'none'}")

# the new wires, and their tiles for the router's own check after the splice
routes = []
tiles = set()
size = int(TILE_UM * block.getDbUnitsPerMicron())
for name in sorted(touched):
    wire = block.findNet(name).getWire()
    steps = steps_of(wire) if wire else []
    routes.append(f"  {{{{{name}}} {{" + " ".join("{" + step + "}" for step in steps) + "}}")
    for shape in boxes(wire) if wire else []:
        if len(shape) == 5:
            _, x1, y1, x2, y2 = shape
            tiles |= {(x, y) for x in range(x1 // size, x2 // size + 1) for y in range(y1 // size, y2 // size + 1)}
with open(env["RESPIN_ROUTES"], "w") as stream:
    stream.write("set respin_routes {\n" + "\n".join(routes) + "\n}\n")
    stream.write("set respin_tiles {\n" + "\n".join(f"  {{{x * size} {y * size} {(x + 1) * size} {(y + 1) * size}}}"
                                                   for x, y in sorted(tiles)) + "\n}\n")
print(f"[INFO FLW-0998] Respin: {len(routes)} nets routed, {len(tiles)} tiles of {TILE_UM} um to check.", flush=True)
