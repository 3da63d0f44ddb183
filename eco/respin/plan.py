#!/usr/bin/env python3
# the respin's patch on the routed base
import argparse
import fnmatch
import json
import math
import os
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]

# Each site is a patch module of eco/respin/patch.v and its ports' meaning in
# revision A (reference_a.v names). A read takes the signal as it is; a
# replacement moves every load of A's signal onto the patch's output; a read
# after replacement takes a net downstream of a replaced one, which then
# carries revision B's value. Bits are listed from bit 0.
HISTOGRAM = "u_pipeline.u_histogram"
SITES = {
    "sequencer": {
        "module": "respin_sequencer",
        "patterns": ["u_sequencer.iterations*", "u_sequencer.finish_status*"],
        "reads": {
            "unchanged": ["u_sequencer.stalled"],
            "pass_end": ["u_sequencer.pass_end"],
            "begin_decode": ["u_sequencer.begin_decode"],
        },
        "reads_after": {"kill": ["u_sequencer.kill"]},
        "replaces": {"stalled": ["u_sequencer.stalled"]},
        "flops": {"steps": ("steps_next", 2)},
        "sends": ["step"],
        "receives": [],
    },
    "threshold": {
        "module": "respin_histogram",
        "patterns": [f"{HISTOGRAM}.threshold*", f"{HISTOGRAM}.u_icg_threshold.*"],
        "reads": {
            "pick": [f"{HISTOGRAM}.pick"],
            "threshold": [f"{HISTOGRAM}.threshold[{bit}]" for bit in range(3)],
            "next_threshold_a": [f"{HISTOGRAM}.next_threshold[{bit}]" for bit in range(3)],
        },
        "reads_after": {},
        "replaces": {
            "next_threshold": [f"{HISTOGRAM}.next_threshold[{bit}]" for bit in range(3)],
            "pick_or_step": [f"{HISTOGRAM}.pick"],
        },
        "flops": {},
        "sends": [],
        "receives": ["step"],
    },
}

SPARE_FLOP = "SDFHx1"
REACH_UM = 20.0
LOCAL_UM = 40.0
SPAN_UM = 60.0
CRITICAL_WEIGHT = 4.0
SKIP_DRIVERS = ("HB",)


def kind(master):
    return master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_R", "").replace("_ASAP7_75t_SL", "")


def bits(port, names):
    return [(f"{port}_{bit}" if len(names) > 1 else port, f"{port}[{bit}]" if len(names) > 1 else port, name)
            for bit, name in enumerate(names)]


class Design:
    """The routed base: its netlist, each net's value under the random draw, and the cells' places."""

    def __init__(self, netlist, places, library):
        self.netlist = netsim.Netlist(netlist)
        self.simulation = netsim.Simulation(self.netlist, library)
        self.places = {}
        with open(places) as stream:
            next(stream)
            for line in stream:
                name, _, x, y, _ = line.rstrip("\n").split("\t")
                self.places[name] = (float(x), float(y))
        self.by_value = defaultdict(list)
        for net, value in self.simulation.values.items():
            if net in ("0", "1"):
                continue
            self.by_value[value].append((net, "+"))
            self.by_value[~value & netsim.MASK].append((net, "-"))

    def loads(self, net):
        """The functional loads of a net. A scan input, and a buffer that only
        leads to scan inputs (hold buffers on the chain), keep their chain."""
        return [(name, pin) for name, pin in self.simulation.loads.get(net, []) if not self.scan_only(name, pin)]

    def scan_only(self, name, pin):
        if pin == "SI":
            return True
        cell, pins = self.netlist.instances[name]
        if not kind(cell).startswith(("BUF", "HB")):
            return False
        following = [net for out_pin, net in pins.items() if self.simulation.library.is_output(cell, out_pin)]
        return bool(following) and all(self.scan_only(*load) for net in following
                                       for load in self.simulation.loads.get(net, []))

    def pins(self, net):
        found = list(self.simulation.loads.get(net, []))
        if net in self.simulation.driver:
            found.append(self.simulation.driver[net])
        return found

    def reach(self, net, point):
        """The distance from a point to the nearest pin of a net."""
        places = [self.places[name] for name, _ in self.pins(net) if name in self.places]
        return min((distance(place, point) for place in places), default=math.inf)

    def driver_cell(self, net):
        driver = self.simulation.driver.get(net)
        if not driver:
            return None, None
        return driver[0], self.netlist.instances[driver[0]][0]

    def fanout(self, nets):
        """Nets in the combinational fanout of the given nets, these included."""
        seen = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for name, pin in self.simulation.loads.get(net, []):
                cell, pins = self.netlist.instances[name]
                if netsim.STATE_CELLS.match(cell) or cell.startswith("fake"):
                    continue
                for out_pin, out_net in pins.items():
                    if self.simulation.library.is_output(cell, out_pin) and out_net not in seen:
                        seen.add(out_net)
                        frontier.append(out_net)
        return seen


def changed_registers(library, synth_a, synth_b, out):
    """Registers of revision B whose next state differs from A's, by name, under one random draw."""
    netlist_a = netsim.Netlist(synth_a)
    netlist_b = netsim.Netlist(synth_b)
    sim_a = netsim.Simulation(netlist_a, library)
    sim_b = netsim.Simulation(netlist_b, library, sim_a.registers)

    def next_state(sim, netlist, register):
        return sim.value(netlist.instances[sim.registers[register]][1]["D"])

    changed = sorted(register for register in sim_b.registers if register in sim_a.registers
                     and next_state(sim_a, netlist_a, register) != next_state(sim_b, netlist_b, register))
    new = sorted(set(sim_b.registers) - set(sim_a.registers))
    gone = sorted(set(sim_a.registers) - set(sim_b.registers))

    # A register that synthesis left unnamed pairs up with one of A's when
    # both take the same draw and then have the same next state.
    pairs = []
    for register in list(new):
        for other in gone:
            trial = netsim.Simulation(netlist_b, library, sim_a.registers, {sim_b.registers[register]: other})
            value = trial.value(netlist_b.instances[sim_b.registers[register]][1]["D"])
            if value == next_state(sim_a, netlist_a, other):
                pairs.append((other, register))
                new.remove(register)
                gone.remove(other)
                break

    inputs = []
    for name, (cell, pins) in netlist_a.instances.items():
        if not (cell.startswith("fake") or cell.startswith("ICG")) or name not in netlist_b.instances:
            continue
        for pin, net in sorted(pins.items()):
            if library.is_output(cell, pin):
                continue
            if sim_a.value(net) != sim_b.value(netlist_b.instances[name][1].get(pin, "0")):
                inputs.append(f"{name}/{pin}")
    outputs = [bit for bit in netlist_a.outputs if sim_a.value(bit) != sim_b.value(bit)]

    lines = [f"registers: {len(sim_a.registers)} in A, {len(sim_b.registers)} in B",
             f"next state changed: {len(changed)}"]
    lines += [f"  {register}" for register in changed]
    lines.append(f"new in B: {len(new)}")
    lines += [f"  {register}" for register in new]
    lines.append(f"gone from A: {len(gone)}")
    lines += [f"  {register}" for register in gone]
    lines.append(f"unnamed, paired by next state: {len(pairs)}")
    lines += [f"  {a} = {b}" for a, b in pairs]
    lines.append(f"macro and clock gate inputs changed: {len(inputs)}")
    lines += [f"  {pin}" for pin in inputs]
    lines.append(f"outputs changed: {len(outputs)}")
    lines += [f"  {bit}" for bit in outputs]
    (out / "changed.txt").write_text("\n".join(lines) + "\n")
    print(f"changed registers: {len(changed)} with a new next state, {len(new)} new, {len(gone)} gone, "
          f"{len(inputs)} macro and clock gate inputs, {len(outputs)} outputs")


def site_members(design, patterns):
    points = [design.places[name] for name in design.places if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not points:
        sys.exit(f"no cells match {' '.join(patterns)}")
    return points, (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def within(design, names, members):
    """The spares within reach of any of the site's cells, as scripts/eco_rehearsal.tcl counts them."""
    return [name for name in names
            if min(math.hypot(design.places[name][0] - x, design.places[name][1] - y) for x, y in members) <= REACH_UM]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def find_boundary(design, reference_sim, reference, site, center, report):
    """Nets of the routed base for each port of the site's patch, with their polarity."""
    def candidates(wire):
        net = reference.net(wire)
        if net not in reference_sim.values:
            sys.exit(f"{wire} is not in the reference netlist")
        value = reference_sim.values[net]
        if value in (0, netsim.MASK):
            sys.exit(f"{wire} is constant under the random draw")
        found = design.by_value.get(value, [])
        if not found:
            sys.exit(f"no net of the routed base carries {wire} or its inverse")
        return found

    def roots(found):
        nets = {net for net, _ in found}
        result = []
        for net, polarity in found:
            _, cell = design.driver_cell(net)
            pins = design.netlist.instances[design.simulation.driver[net][0]][1] if cell else {}
            fed = cell and kind(cell).startswith(("BUF", "INV", "HB")) and pins.get("A") in nets
            if not fed:
                result.append((net, polarity))
        return result

    def depth(net, nets):
        name, cell = design.driver_cell(net)
        if cell and kind(cell).startswith(("BUF", "INV", "HB")):
            source = design.netlist.instances[name][1].get("A")
            if source in nets:
                return 1 + depth(source, nets)
        return 0

    # A register's own output is a weak driver whose net already reaches
    # far: loading the threshold register's outputs took 18 pins just over
    # the 320 ps slew limit. A buffered copy is taken where there is one,
    # and otherwise the copy nearest the signal's source, as the kill that
    # the step reads arrives late in the cycle.
    def nearest(found):
        nets = {net for net, _ in found}
        local = [item for item in found if design.reach(item[0], center) <= LOCAL_UM] or found

        def rank(item):
            name, cell = design.driver_cell(item[0])
            return (bool(cell) and kind(cell).startswith(SKIP_DRIVERS),
                    bool(cell) and bool(netsim.STATE_CELLS.match(cell)), depth(item[0], nets),
                    design.reach(item[0], center))
        return min(local, key=rank)

    boundary = {"reads": {}, "replaces": {}}
    replaced_roots = {}
    for port, wires in site["replaces"].items():
        for key, label, wire in bits(port, wires):
            found = roots(candidates(wire))
            polarities = {polarity for _, polarity in found}
            if len(polarities) != 1:
                sys.exit(f"{wire} has roots of both polarities: {found}")
            boundary["replaces"][key] = (label, wire, found)
            replaced_roots[wire] = found[0]
            for net, polarity in found:
                loads = design.loads(net)
                if net in design.netlist.outputs:
                    sys.exit(f"{wire} is the output port {net}")
                report.append(f"  replaces {label:22s} A's {wire}: {polarity}{net}, {len(loads)} loads")
    downstream = design.fanout([net for _, _, found in boundary["replaces"].values() for net, _ in found])
    for port, wires in site["reads"].items():
        for key, label, wire in bits(port, wires):
            if wire in replaced_roots:
                net, polarity = replaced_roots[wire]
                note = "its root, before the replacement"
            else:
                net, polarity = nearest(candidates(wire))
                note = "nearest"
            boundary["reads"][key] = (label, net, polarity)
            report.append(f"  reads    {label:22s} A's {wire}: {polarity}{net}, {note}")
    for port, wires in site["reads_after"].items():
        for key, label, wire in bits(port, wires):
            found = [item for item in candidates(wire) if item[0] in downstream]
            if not found:
                sys.exit(f"no net of {wire} lies behind the replaced nets")
            net, polarity = nearest(found)
            boundary["reads"][key] = (label, net, polarity)
            report.append(f"  reads    {label:22s} B's {wire}: {polarity}{net}, behind the replaced nets")
    return boundary


def free_spares(design):
    """Spare cells whose inputs are still on their group's tie net, by type."""
    spares = defaultdict(list)
    tie_nets = {net for net in design.simulation.values if net.startswith("spare_") and net.endswith("_low")}
    for name, (cell, pins) in design.netlist.instances.items():
        if not name.startswith("spare_"):
            continue
        label = kind(cell)
        if label.startswith("TIE"):
            continue
        if label == SPARE_FLOP:
            if pins.get("D") in tie_nets:
                spares[label].append(name)
            continue
        inputs = [net for pin, net in pins.items() if not design.simulation.library.is_output(cell, pin)]
        outputs = [net for pin, net in pins.items() if design.simulation.library.is_output(cell, pin)]
        if inputs and all(net in tie_nets for net in inputs) and not outputs:
            spares[label].append(name)
    return spares


def write_cut(out, name, site, boundary, flops):
    """The site's patch module between the base's nets, with their polarity."""
    ports = []
    body = []
    connections = []
    for key, (label, net, polarity) in boundary["reads"].items():
        ports.append(f"input wire read_{key}")
        body.append(f"  wire {key} = {'~' if polarity == '-' else ''}read_{key};")
    for port in site["receives"]:
        ports.append(f"input wire receive_{port}")
        connections.append(f".{port}(receive_{port})")
    for port, names in flops.items():
        width = len(names)
        for bit in range(width):
            ports.append(f"input wire flop_{port}_{bit}")
            ports.append(f"output wire d_{port}_{bit}")
        outputs = ", ".join(f"flop_{port}_{bit}" for bit in reversed(range(width)))
        body.append(f"  wire [{width - 1}:0] {port} = ~{{{outputs}}};")
        following = site["flops"][port][0]
        body.append(f"  wire [{width - 1}:0] {following};")
        for bit in range(width):
            body.append(f"  assign d_{port}_{bit} = {following}[{bit}];")
        connections.append(f".{port}({port})")
        connections.append(f".{following}({following})")
    grouped = defaultdict(list)
    for key, (label, net, polarity) in boundary["reads"].items():
        grouped[label.split("[")[0]].append((label, key))
    for port, members in grouped.items():
        if len(members) == 1 and "[" not in members[0][0]:
            connections.append(f".{port}({members[0][1]})")
        else:
            ordered = sorted(members, key=lambda item: int(item[0].split("[")[1].rstrip("]")), reverse=True)
            connections.append(f".{port}({{{', '.join(key for _, key in ordered)}}})")
    replaced = defaultdict(list)
    for key, (label, wire, found) in boundary["replaces"].items():
        ports.append(f"output wire new_{key}")
        replaced[label.split("[")[0]].append((label, key, found[0][1]))
    for port, members in replaced.items():
        width = len(members)
        body.append(f"  wire [{width - 1}:0] {port}_b;")
        connections.append(f".{port}({port}_b)")
        for label, key, polarity in members:
            bit = int(label.split("[")[1].rstrip("]")) if "[" in label else 0
            body.append(f"  assign new_{key} = {'~' if polarity == '-' else ''}{port}_b[{bit}];")
    # A signal sent to another site crosses the block on a spare buffer,
    # since the patch's own gates are weak: the step from a NOR3x1 reached
    # the histogram's gates with 410 ps of slew.
    for port in site["sends"]:
        ports.append(f"output wire send_{port}")
        body.append(f"  wire {port}_b;")
        body.append(f"  BUFx2_ASAP7_75t_L u_send_{port} (.A({port}_b), .Y(send_{port}));")
        connections.append(f".{port}({port}_b)")
    text = [f"module cut_{name} (", ",\n".join(f"  {port}" for port in ports), ");", *body,
            f"  {site['module']} u_patch (", ",\n".join(f"    {item}" for item in connections), "  );", "endmodule"]
    path = out / f"cut_{name}.v"
    path.write_text("\n".join(text) + "\n")
    return path


def synthesize(out, name, cut):
    mapped = out / f"patch_{name}.json"
    env = dict(os.environ, RESPIN_CUT=str(cut), RESPIN_TOP=f"cut_{name}", RESPIN_MAPPED=str(mapped),
               PIPIT_ROOT=str(ROOT), FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    with open(out / f"patch_{name}.log", "w") as log:
        subprocess.run(["yosys", "-q", "-c", str(ROOT / "eco" / "respin" / "patch_synth.tcl")], env=env,
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    module = json.loads(mapped.read_text())["modules"][f"cut_{name}"]
    return module


def place_gates(design, gates, net_points, spares, taken, center, critical):
    """Each gate onto a free spare of its type, near the pins of its nets, then better pairs swapped.
    Gates on critical nets take their spares first, and those nets weigh more in the swaps."""
    chosen = {}

    def net_cost(net, placement):
        points = list(net_points.get(net, []))
        points += [design.places[placement[gate]] for gate, _ in gate_nets[net] if gate in placement]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (CRITICAL_WEIGHT if net in critical else 1.0) * (max(xs) - min(xs) + max(ys) - min(ys))

    gate_nets = defaultdict(list)
    for gate, (label, pins) in gates.items():
        for pin, net in pins.items():
            gate_nets[net].append((gate, pin))

    order = sorted(gates, key=lambda gate: not any(net in critical for net in gates[gate][1].values()))
    for gate in order:
        label, pins = gates[gate]
        points = [point for net in pins.values() for point in net_points.get(net, [])]
        points += [design.places[chosen[other]] for net in pins.values() for other, _ in gate_nets[net]
                   if other in chosen]
        target = center
        if points:
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        options = [name for name in spares.get(label, []) if name not in taken]
        if not options:
            sys.exit(f"no free spare {label} within reach for {gate}")
        best = min(options, key=lambda name: distance(design.places[name], target))
        chosen[gate] = best
        taken.add(best)

    improved = True
    while improved:
        improved = False
        for first in gates:
            for second in gates:
                if first >= second or gates[first][0] != gates[second][0]:
                    continue
                nets = set(gates[first][1].values()) | set(gates[second][1].values())
                before = sum(net_cost(net, chosen) for net in nets)
                chosen[first], chosen[second] = chosen[second], chosen[first]
                if sum(net_cost(net, chosen) for net in nets) + 1e-6 < before:
                    improved = True
                else:
                    chosen[first], chosen[second] = chosen[second], chosen[first]
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--synth-a", required=True)
    parser.add_argument("--synth-b", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--avoid", help="spares that the router could not reach, one a line")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    library = netsim.Library()
    changed_registers(library, args.synth_a, args.synth_b, out)

    design = Design(args.netlist, args.places, library)
    reference = netsim.Netlist(args.reference)
    reference_sim = netsim.Simulation(reference, library, design.simulation.registers)
    missing = sorted(set(reference_sim.registers) - set(design.simulation.registers))
    report = [f"reference registers not in the routed base: {len(missing)}"]
    report += [f"  {register}" for register in missing]

    spares = free_spares(design)
    avoid = set(Path(args.avoid).read_text().split()) if args.avoid and Path(args.avoid).exists() else set()
    if avoid:
        spares = {label: [name for name in names if name not in avoid] for label, names in spares.items()}
        report.append(f"spares left out, the router could not reach them: {' '.join(sorted(avoid))}")
    report.append("free spares: " + ", ".join(f"{label} {len(names)}" for label, names in sorted(spares.items())))
    taken = set()
    centers = {}
    boundaries = []
    nets = []
    connections = []
    moves = []
    sent = {}
    for name, site in SITES.items():
        members, center = site_members(design, site["patterns"])
        report.append(f"site {name}: {len(members)} cells, centre ({center[0]:.1f}, {center[1]:.1f}) um")
        centers[name] = center
        reachable = {label: within(design, names, members) for label, names in spares.items()}
        boundary = find_boundary(design, reference_sim, reference, site, center, report)
        boundaries.append(boundary)

        # new registers on the nearest spare flops, whose clock and scan wiring stay
        flops = {}
        for port, (_, width) in site["flops"].items():
            options = sorted((spare for spare in reachable[SPARE_FLOP] if spare not in taken),
                             key=lambda spare: distance(design.places[spare], center))
            if len(options) < width:
                sys.exit(f"{len(options)} free spare flops within reach of the {name} site, {width} needed")
            flops[port] = options[:width]
            taken.update(flops[port])
            for bit, spare in enumerate(flops[port]):
                clock = design.netlist.instances[spare][1]["CLK"]
                report.append(f"  flop     {port}[{bit}] on {spare} at {distance(design.places[spare], center):.1f} um, "
                              f"clock {clock}, output {design.netlist.instances[spare][1]['QN']}")

        cut = write_cut(out, name, site, boundary, flops)
        module = synthesize(out, name, cut)

        # the mapped patch's bits as nets of the base, or new ones
        bit_net = {}
        for port, item in module["ports"].items():
            bit = item["bits"][0]
            if port.startswith("read_"):
                bit_net[bit] = boundary["reads"][port[len("read_"):]][1]
            elif port.startswith("flop_"):
                flop_port, index = port[len("flop_"):].rsplit("_", 1)
                bit_net[bit] = design.netlist.instances[flops[flop_port][int(index)]][1]["QN"]
            elif port.startswith("receive_"):
                bit_net[bit] = sent[port[len("receive_"):]]
        for port, item in module["ports"].items():
            bit = item["bits"][0]
            if port.startswith("new_"):
                inverted = boundary["replaces"][port[len("new_"):]][2][0][1] == "-"
                bit_net[bit] = f"respin_{port[len('new_'):]}{'_n' if inverted else ''}"
            elif port.startswith("d_"):
                bit_net[bit] = f"respin_{port[len('d_'):]}_next"
            elif port.startswith("send_"):
                bit_net[bit] = f"respin_{port[len('send_'):]}"
        gates = {}
        for cell_name, cell in module["cells"].items():
            label = kind(cell["type"])
            pins = {}
            for pin, pin_bits in cell["connections"].items():
                bit = pin_bits[0]
                if isinstance(bit, str):
                    sys.exit(f"constant {bit} on {cell_name}/{pin} of the {name} patch")
                if bit not in bit_net:
                    inner = [net for net in bit_net.values() if net.startswith(f"respin_{name}_")]
                    bit_net[bit] = f"respin_{name}_{len(inner)}"
                pins[pin] = bit_net[bit]
            gates[cell_name] = (label, pins)
        for port, item in module["ports"].items():
            if item["direction"] == "output" and not any(item["bits"][0] in [b[0] for b in c["connections"].values()]
                                                         for c in module["cells"].values()):
                sys.exit(f"output {port} of the {name} patch has no gate")
        for port, item in module["ports"].items():
            if port.startswith("send_"):
                sent[port[len("send_"):]] = bit_net[item["bits"][0]]

        # Gates are placed by the pins of their nets near the site. A net's far
        # end, such as the step's source at the other site, would pull them
        # away from the cells they serve.
        net_points = defaultdict(list)
        for key, (label, net, polarity) in boundary["reads"].items():
            net_points[net].extend(design.places[name] for name, _ in design.pins(net) if name in design.places)
        for port, names in flops.items():
            for index, spare in enumerate(names):
                net_points[bit_net[module["ports"][f"d_{port}_{index}"]["bits"][0]]].append(design.places[spare])
        for key, (label, wire, found) in boundary["replaces"].items():
            new_net = bit_net[module["ports"][f"new_{key}"]["bits"][0]]
            for net, _ in found:
                net_points[new_net].extend(design.places[load] for load, _ in design.loads(net) if load in design.places)

        for net in list(net_points):
            net_points[net] = [point for point in net_points[net] if distance(point, center) <= LOCAL_UM]
        # The stop decision is the latest signal of the cycle, and the
        # threshold's clock gate takes its enable some 260 ps early, so the
        # step's net and the nets onto which loads move are kept short.
        critical = {bit_net[item["bits"][0]] for port, item in module["ports"].items()
                    if port.startswith(("new_", "send_", "receive_"))}
        chosen = place_gates(design, gates, net_points, reachable, taken, center, critical)
        counts = Counter(label for label, _ in gates.values())
        report.append(f"  gates    {len(gates)}: "
                      + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))
        for gate, (label, pins) in sorted(gates.items(), key=lambda item: chosen[item[0]]):
            spare = chosen[gate]
            report.append(f"    {spare:28s} {distance(design.places[spare], center):5.1f} um  "
                          + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
            for pin, net in pins.items():
                connections.append((spare, pin, net))
        for port, names in flops.items():
            for index, spare in enumerate(names):
                connections.append((spare, "D", bit_net[module["ports"][f"d_{port}_{index}"]["bits"][0]]))

        for key, (label, wire, found) in boundary["replaces"].items():
            new_net = bit_net[module["ports"][f"new_{key}"]["bits"][0]]
            for net, _ in found:
                for load, pin in design.loads(net):
                    moves.append((load, pin, net, new_net))
        nets.extend(sorted({net for net in bit_net.values() if net.startswith("respin_")} - set(nets)))

    # A signal sent to another site crosses the block on spare buffers: one
    # buffer at the source still left 400 ps of slew at the far end of the
    # step's 130 um. The repeaters are the free buffers that make the
    # longest hop shortest, one for every SPAN_UM of the way, since each
    # costs some 45 ps of the step's path.
    for port, net in sent.items():
        source = next(spare for spare, pin, name in connections if name == net and pin == "Y")
        loads = [design.places[spare] for spare, pin, name in connections if name == net and spare != source]
        target = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
        start = design.places[source]
        count = max(math.ceil(distance(start, target) / SPAN_UM) - 1, 0)
        box = [min(start[0], target[0]) - REACH_UM, min(start[1], target[1]) - REACH_UM,
               max(start[0], target[0]) + REACH_UM, max(start[1], target[1]) + REACH_UM]
        options = [name for name in spares["BUFx2"] if name not in taken
                   and box[0] <= design.places[name][0] <= box[2] and box[1] <= design.places[name][1] <= box[3]]
        best = {None: ((), 0.0)}
        for _ in range(count):
            grown = {}
            for last, (chain, longest) in best.items():
                here = design.places[last] if last else start
                for name in options:
                    hop = max(longest, distance(here, design.places[name]))
                    if name not in chain and (name not in grown or hop < grown[name][1]):
                        grown[name] = (chain + (name,), hop)
            best = grown
        chain, longest = min(((chain, max(hop, distance(design.places[last] if last else start, target)))
                              for last, (chain, hop) in best.items()), key=lambda item: item[1])
        previous = net
        if chain:
            previous = f"{net}_0"
            connections = [(spare, pin, previous if (spare, pin, name) == (source, "Y", net) else name)
                           for spare, pin, name in connections]
            nets.append(previous)
        for index, repeater in enumerate(chain, 1):
            taken.add(repeater)
            following = net if index == len(chain) else f"{net}_{index}"
            if following != net:
                nets.append(following)
            connections += [(repeater, "A", previous), (repeater, "Y", following)]
            report.append(f"  repeater {repeater} on {net} at ({design.places[repeater][0]:.1f}, "
                          f"{design.places[repeater][1]:.1f}) um")
            previous = following
        report.append(f"  {net}: {len(chain)} repeaters, longest hop {longest:.1f} um")

    reads = {net for boundary in boundaries for _, net, _ in boundary["reads"].values()}
    for boundary in boundaries:
        for label, wire, found in boundary["replaces"].values():
            for net, _ in found:
                if net not in reads:
                    driver, cell = design.driver_cell(net)
                    report.append(f"left without loads: {driver} ({cell}), the driver of A's {wire}; "
                                  f"its inputs stay on their nets")

    report.append(f"new nets: {len(nets)}, spare pins connected: {len(connections)}, loads moved: {len(moves)}")
    for load, pin, old, new in moves:
        report.append(f"  move {load}/{pin} from {old} to {new}")
    (out / "plan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    def tcl(items):
        return "\n".join("  {" + " ".join("{" + design.netlist.odb_name(field) + "}" for field in item) + "}"
                         for item in items)

    (out / "plan.tcl").write_text(
        "set respin_nets {\n" + "\n".join(f"  {{{net}}}" for net in nets) + "\n}\n"
        "set respin_connections {\n" + tcl(connections) + "\n}\n"
        "set respin_moves {\n" + tcl(moves) + "\n}\n")


if __name__ == "__main__":
    main()
