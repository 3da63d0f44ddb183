#!/usr/bin/env python3
# the top respin's patch on the routed base
import argparse
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "respin"))
import netsim  # noqa: E402
import plan  # noqa: E402

PATCH = Path(__file__).resolve().parent / "patch.v"

# Each site is a module of eco/respin_top/patch.v. A read takes a signal of
# revision A by its reference name, or the net on a pin of the base
# ("pin:INSTANCE/PIN"). A flop is one of B's new registers on a spare flop of
# the named clock, whose state the patch reads under the port's name and
# whose next state it gives as PORT_next. A relay carries a read or a flop's
# state to another site on spare repeaters. A pin replacement moves one pin
# of the base onto a patch output.
APB = "u_apb_regs"
CORE = "u_core_regs"
SITES = {
    "collector": {
        "module": "respin_collector",
        "patterns": ["u_collector.returned*"],
        "reads": {"outcome": [f"u_collector.out_status[{bit}]" for bit in range(2)]},
        "receives": {"iterations": 6, "limit": 6},
        "flops": {"late": "clk"},
        "state": [],
    },
    "core": {
        "module": "respin_core",
        "patterns": [f"{CORE}.events*", f"{CORE}.clear_mask_core*", f"{CORE}.outcome_q*", f"{CORE}.returned_q*"],
        "reads": {"rst_n": [f"{CORE}.rst_n"], "returned_q": [f"{CORE}.returned_q"],
                  "clear_req_sync": [f"{CORE}.clear_req_sync"], "clear_seen": [f"{CORE}.clear_seen"],
                  "clear_ack": [f"{CORE}.clear_ack"], "status_enable": [f"{CORE}.u_status.u_icg.enable"]},
        "receives": {"late": 1, "clear_mask": 1},
        "flops": {"late_q": "clk", "events": "clk", "clear_mask_core": "clk", "status": "clk"},
        "state": ["late_q", "events", "clear_mask_core", "status"],
    },
    "apb": {
        "module": "respin_apb",
        "patterns": [f"{APB}.clear_mask*", f"{APB}.prdata[[]2[]]*", f"{APB}.u_status.q[[]3[2-5][]]*"],
        "reads": {"rst_n": [f"{APB}.rst_n"], "crossing_rst_n": [f"{APB}.crossing_rst_n"],
                  "status_enable": [f"{APB}.u_status.u_icg.enable"], "psel": ["psel"], "penable": ["penable"],
                  "pready": [f"{APB}.pready"], "pwrite": ["pwrite"], "pwdata": ["pwdata[2]"],
                  "word": [f"paddr[{bit + 2}]" for bit in range(10)],
                  "core_ready": [f"{APB}.core_ready"], "clear_busy": [f"{APB}.clear_busy"],
                  "prdata_a": [f"pin:{APB}.prdata[2]$_SDFF_PN0_/D"]},
        "receives": {"status": 1},
        "flops": {"mask": "pclk", "events": "pclk"},
        "state": ["mask", "events"],
        "replaces": {"prdata": f"{APB}.prdata[2]$_SDFF_PN0_/D"},
    },
}

# A relay's source is a flop of a site, or signals of revision A. These
# start from the copy nearest the receiving site: the limit already runs
# east along the south channel on the base's own buffers, which leaves the
# spares some 300 um of its 570. The iteration count's registers stand by
# the output pins, 200 um east of the collector's returned flops, and their
# INVx1 drivers reached the collector's gates at up to 977 ps of slew when
# read there directly.
RELAYS = [
    (("read", [f"{CORE}.cfg_limit[{bit}]" for bit in range(6)]), "collector", "limit"),
    (("read", [f"u_collector.out_status[{bit}]" for bit in range(2, 8)]), "collector", "iterations"),
    (("flop", "collector", "late"), "core", "late"),
    (("flop", "apb", "mask"), "core", "clear_mask"),
    (("flop", "core", "status"), "apb", "status"),
]

# A relay takes a spare buffer or inverter about every SPAN_UM, since each
# group holds one buffer and two inverters and the late flag alone crosses
# some 570 um between the collector and the south channel.
SPAN_UM = 70.0
REPEATERS = ("BUFx2", "INVx2")

# A site whose spares within the rehearsal's 20 um fall short takes them
# from farther out, a step at a time.
REACHES_UM = (20.0, 30.0, 40.0)
CLOCK_CELLS = ("BUF", "INV", "CKINV", "HB")


def clock_root(design, net):
    """The input port that a clock net comes from through buffers and inverters, or None."""
    for _ in range(64):
        if net in design.netlist.inputs:
            return net
        name, cell = design.driver_cell(net)
        if not cell or not plan.kind(cell).startswith(CLOCK_CELLS):
            return None
        net = design.netlist.instances[name][1]["A"]
    return None


def within(design, names, members, reach):
    return [name for name in names if min(math.hypot(design.places[name][0] - x, design.places[name][1] - y)
                                          for x, y in members) <= reach]


# A site short of spare inverters takes spare NAND2 gates with both inputs
# on the inverter's input (NAND2(a, a) = !a), as a metal change may, before
# it reaches farther out. On T75 and T76 the apb site found 7 free INVx2
# within 40 um for its 8 inverters, and 10 NAND2x1 for its 3.
INVERTER, STAND_IN = "INVx2", "NAND2x1"


def stand_in_inverters(gates, counts, free, report, site, reach):
    """Turn as many inverters into tied NAND2 gates as the site lacks, if
    that makes every type fit; gates and counts change in place."""
    short = counts.get(INVERTER, 0) - len(free.get(INVERTER, []))
    spare = len(free.get(STAND_IN, [])) - counts.get(STAND_IN, 0)
    others = all(len(free.get(label, [])) >= count for label, count in counts.items()
                 if label not in (INVERTER, STAND_IN))
    if short <= 0 or spare < short or not others:
        return False
    inverters = sorted(gate for gate, (label, _) in gates.items() if label == INVERTER)
    for gate in inverters[:short]:
        pins = gates[gate][1]
        gates[gate] = (STAND_IN, {"A": pins["A"], "B": pins["A"], "Y": pins["Y"]})
    counts[INVERTER] -= short
    counts[STAND_IN] = counts.get(STAND_IN, 0) + short
    report.append(f"  stand-in {site}: {short} {INVERTER} as {STAND_IN} with tied inputs, within {reach:.0f} um: "
                  + " ".join(inverters[:short]))
    return True


def bit_keys(port, width):
    return [port] if width == 1 else [f"{port}_{bit}" for bit in range(width)]


def find_read(design, reference_sim, reference, wire, center):
    """The base's net for a signal of revision A near a point, with its polarity."""
    if wire.startswith("pin:"):
        inst_name, pin = wire[len("pin:"):].rsplit("/", 1)
        if inst_name not in design.netlist.instances:
            sys.exit(f"no instance {inst_name} in the routed base")
        net = design.netlist.instances[inst_name][1].get(pin)
        if net is None:
            sys.exit(f"{inst_name} has no pin {pin}")
        return net, "+", "its pin"
    net = reference.net(wire)
    if net not in reference_sim.values:
        sys.exit(f"{wire} is not in the reference netlist")
    value = reference_sim.values[net]
    if value in (0, netsim.MASK):
        sys.exit(f"{wire} is constant under the random draw")
    found = design.by_value.get(value, [])
    if not found:
        sys.exit(f"no net of the routed base carries {wire} or its inverse")

    # an output port's net keeps its budget, so its copy inside is read
    found = [item for item in found if item[0] not in design.netlist.outputs] or found
    local = [item for item in found if design.reach(item[0], center) <= plan.LOCAL_UM] or found

    # a buffered copy near the site before a register's own weak output
    def rank(item):
        name, cell = design.driver_cell(item[0])
        return (bool(cell) and plan.kind(cell).startswith(plan.SKIP_DRIVERS),
                bool(cell) and bool(netsim.STATE_CELLS.match(cell)), design.reach(item[0], center))
    net, polarity = min(local, key=rank)
    return net, polarity, f"{len(found)} copies, nearest"


def chain(design, start, target, options, places):
    """Repeaters from start to target that make the longest hop shortest, one for every SPAN_UM."""
    count = max(math.ceil(plan.distance(start, target) / SPAN_UM) - 1, 0)
    best = {None: ((), 0.0)}
    for _ in range(count):
        grown = {}
        for last, (links, longest) in best.items():
            here = places[last] if last else start
            for name in options:
                hop = max(longest, plan.distance(here, places[name]))
                if name not in links and (name not in grown or hop < grown[name][1]):
                    grown[name] = (links + (name,), hop)
        best = grown
    if not best:
        return None, 0.0
    return min(((links, max(hop, plan.distance(places[last] if last else start, target)))
                for last, (links, hop) in best.items()), key=lambda item: item[1])


def write_cut(out, name, site, reads, received, flops):
    """The site's patch module between the base's nets, with their polarity."""
    ports = []
    body = []
    connections = []
    for port, members in list(reads.items()) + list(received.items()):
        prefix = "read" if port in reads else "receive"
        keys = [key for key, _, _ in members]
        for key, net, polarity in members:
            if net is None:
                body.append(f"  wire {key}_v = 1'b0;")
                continue
            ports.append(f"input wire {prefix}_{key}")
            body.append(f"  wire {key}_v = {'~' if polarity == '-' else ''}{prefix}_{key};")
        connections.append(f".{port}({keys[0]}_v)" if len(keys) == 1 else
                           f".{port}({{{', '.join(f'{key}_v' for key in reversed(keys))}}})")
    for port in flops:
        ports.append(f"input wire flop_{port}")
        ports.append(f"output wire d_{port}")
        if port in site["state"]:
            connections.append(f".{port}(~flop_{port})")
        connections.append(f".{port}_next(d_{port})")
    for port in site.get("replaces", {}):
        ports.append(f"output wire new_{port}")
        connections.append(f".{port}(new_{port})")
    # The patch's synthesis reads the engine's patch modules and the cut, so
    # the top's modules go into the cut's file.
    text = [f"module cut_{name} (", ",\n".join(f"  {port}" for port in ports), ");", *body,
            f"  {site['module']} u_patch (", ",\n".join(f"    {item}" for item in connections), "  );", "endmodule"]
    path = out / f"cut_{name}.v"
    path.write_text(PATCH.read_text() + "\n" + "\n".join(text) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--engine-lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--avoid", help="spares that the router could not reach, one a line")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the engine's pins, so that its outputs drive their nets
    netsim.MACRO_LIBS.append(Path(args.engine_lib))
    library = netsim.Library()
    design = plan.Design(args.netlist, args.places, library)

    # the database escapes the brackets in a name, the netlist does not
    design.places = {name.replace("\\[", "[").replace("\\]", "]"): point for name, point in design.places.items()}
    reference = netsim.Netlist(args.reference)
    reference_sim = netsim.Simulation(reference, library, design.simulation.registers)
    missing = sorted(set(reference_sim.registers) - set(design.simulation.registers))
    report = [f"reference registers not in the routed base: {len(missing)}"]
    report += [f"  {register}" for register in missing]

    spares = plan.free_spares(design)
    avoid = set(Path(args.avoid).read_text().split()) if args.avoid and Path(args.avoid).exists() else set()
    if avoid:
        spares = {label: [name for name in names if name not in avoid] for label, names in spares.items()}
        report.append(f"spares left out, the router could not reach them: {' '.join(sorted(avoid))}")
    report.append("free spares: " + ", ".join(f"{label} {len(names)}" for label, names in sorted(spares.items())))
    clocks = {name: clock_root(design, design.netlist.instances[name][1]["CLK"]) for name in spares[plan.SPARE_FLOP]}
    report.append("free spare flops by clock: " + ", ".join(
        f"{clock} {count}" for clock, count in sorted(Counter(str(clock) for clock in clocks.values()).items())))

    taken = set()
    places = design.places
    centers = {}
    site_cells = {}
    reachable = {}
    for name, site in SITES.items():
        site_cells[name], center = plan.site_members(design, site["patterns"])
        centers[name] = center
        reachable[name] = {label: within(design, names, site_cells[name], REACHES_UM[0])
                           for label, names in spares.items()}
        report.append(f"site {name}: {len(site_cells[name])} cells, centre ({center[0]:.1f}, {center[1]:.1f}) um, "
                      f"spares within "
                      f"{plan.REACH_UM:.0f} um: " + ", ".join(f"{label} {len(names)}"
                                                             for label, names in sorted(reachable[name].items())))

    # new registers on the nearest spare flops of their clock, whose clock and scan wiring stay
    flops = {}
    for name, site in SITES.items():
        flops[name] = {}
        for port, clock in site.get("flops", {}).items():
            options = sorted((spare for spare in reachable[name][plan.SPARE_FLOP]
                              if spare not in taken and clocks[spare] == clock),
                             key=lambda spare: plan.distance(places[spare], centers[name]))
            if not options:
                sys.exit(f"no free spare flop on {clock} within reach of the {name} site for {port}")
            flops[name][port] = options[0]
            taken.add(options[0])
            report.append(f"  flop     {name}.{port} on {options[0]} at "
                          f"{plan.distance(places[options[0]], centers[name]):.1f} um, clock {clock}, "
                          f"output {design.netlist.instances[options[0]][1]['QN']}")

    # the base's nets that the patches read
    reads = {}
    for name, site in SITES.items():
        reads[name] = {}
        for port, wires in site["reads"].items():
            members = []
            for key, wire in zip(bit_keys(port, len(wires)), wires):
                net, polarity, note = find_read(design, reference_sim, reference, wire, centers[name])
                members.append((key, net, polarity))
                report.append(f"  reads    {name}.{key:18s} A's {wire}: {polarity}{net}, {note}")
            reads[name][port] = members

    # A trial synthesis of each patch shows which bits that it receives it
    # reads: 2n > N does not depend on bit 0 of N, so no relay carries it.
    used = set()
    for name, site in SITES.items():
        trial = {port: [(key, "", "+") for key in bit_keys(port, width)]
                 for port, width in site.get("receives", {}).items()}
        if not trial:
            continue
        cut = write_cut(out, f"{name}_trial", site, reads[name], trial, flops[name])
        module = plan.synthesize(out, f"{name}_trial", cut)
        loaded = {bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits}
        used |= {(name, port[len("receive_"):]) for port, item in module["ports"].items()
                 if port.startswith("receive_") and item["bits"][0] in loaded}

    # Relays, each bit from its source to the receiving site's centre. A
    # flop's output is its inverted state. The spares near a patch's site
    # are kept for its gates.
    reserved = {spare for name, site in SITES.items() if "module" in site
                for names in reachable[name].values() for spare in names}
    connections = []
    nets = []
    received = defaultdict(dict)
    relay_ends = defaultdict(list)
    critical = set()
    for (kind, *source), target_site, port in RELAYS:
        if kind == "read":
            sources = []
            for key, wire in zip(bit_keys(port, len(source[0])), source[0]):
                net, polarity, note = find_read(design, reference_sim, reference, wire, centers[target_site])
                sources.append((key, net, polarity))
                report.append(f"  reads    {target_site}.{key:18s} A's {wire}: {polarity}{net}, {note} the site")
        else:
            source_site, flop = source
            sources = [(flop, design.netlist.instances[flops[source_site][flop]][1]["QN"], "-")]
        members = []
        for index, (key, net, polarity) in enumerate(sources):
            bit_key = bit_keys(port, len(sources))[index]
            if (target_site, bit_key) not in used:
                members.append((bit_key, None, "+"))
                report.append(f"  relay    {net} to {target_site}.{bit_key}: none, the patch does not read it")
                continue
            target = centers[target_site]
            start = min((places[inst] for inst, _ in design.pins(net) if inst in places),
                        key=lambda point: plan.distance(point, target))
            box = [min(start[0], target[0]) - SPAN_UM, min(start[1], target[1]) - SPAN_UM,
                   max(start[0], target[0]) + SPAN_UM, max(start[1], target[1]) + SPAN_UM]
            options = [spare for label in REPEATERS for spare in spares.get(label, [])
                       if spare not in taken and spare not in reserved
                       and box[0] <= places[spare][0] <= box[2] and box[1] <= places[spare][1] <= box[3]]
            links, longest = chain(design, start, target, options, places)
            if links is None:
                sys.exit(f"too few free repeaters on the way to the {target_site} site for {bit_key}")
            previous = net
            for step, repeater in enumerate(links):
                taken.add(repeater)
                following = f"respin_{target_site}_{bit_key}_{step}"
                nets.append(following)
                critical.add(following)
                connections += [(repeater, "A", previous), (repeater, "Y", following)]
                if plan.kind(design.netlist.instances[repeater][0]) == "INVx2":
                    polarity = "-" if polarity == "+" else "+"
                previous = following
            members.append((bit_key, previous, polarity))
            relay_ends[target_site].append((previous, places[links[-1]] if links else start))
            report.append(f"  relay    {net} to {target_site}.{bit_key}: {len(links)} repeaters "
                          f"({' '.join(links) or 'none'}), longest hop {longest:.1f} um, arrives {polarity}{previous}")
        received[target_site][port] = members

    # each site's patch, mapped onto its spare gates
    moves = []
    for name, site in SITES.items():
        if "module" not in site:
            continue
        cut = write_cut(out, name, site, reads[name], received[name], flops[name])
        module = plan.synthesize(out, name, cut)
        bit_net = {}
        for port, item in module["ports"].items():
            bit = item["bits"][0]
            if port.startswith("read_"):
                key = port[len("read_"):]
                bit_net[bit] = next(net for members in reads[name].values() for k, net, _ in members if k == key)
            elif port.startswith("receive_"):
                key = port[len("receive_"):]
                bit_net[bit] = next(net for members in received[name].values() for k, net, _ in members if k == key)
            elif port.startswith("flop_"):
                bit_net[bit] = design.netlist.instances[flops[name][port[len("flop_"):]]][1]["QN"]
        for port, item in module["ports"].items():
            bit = item["bits"][0]
            if port.startswith("d_"):
                bit_net[bit] = f"respin_{name}_{port[len('d_'):]}_next"
            elif port.startswith("new_"):
                bit_net[bit] = f"respin_{name}_{port[len('new_'):]}"
        gates = {}
        inner = 0
        for cell_name, cell in module["cells"].items():
            pins = {}
            for pin, pin_bits in cell["connections"].items():
                bit = pin_bits[0]
                if isinstance(bit, str):
                    sys.exit(f"constant {bit} on {cell_name}/{pin} of the {name} patch")
                if bit not in bit_net:
                    bit_net[bit] = f"respin_{name}_{inner}"
                    inner += 1
                pins[pin] = bit_net[bit]
            gates[cell_name] = (plan.kind(cell["type"]), pins)
        for port, item in module["ports"].items():
            driven = [b for c in module["cells"].values() for p, bs in c["connections"].items()
                      if library.is_output(c["type"], p) for b in bs]
            if item["direction"] == "output" and item["bits"][0] not in driven:
                sys.exit(f"output {port} of the {name} patch has no gate")

        # gates by the pins of their nets near the site
        net_points = defaultdict(list)
        for members in reads[name].values():
            for _, net, _ in members:
                net_points[net].extend(places[inst] for inst, _ in design.pins(net) if inst in places)
        for net, point in relay_ends[name]:
            net_points[net].append(point)
        for port, spare in flops[name].items():
            net_points[f"respin_{name}_{port}_next"].append(places[spare])
            net_points[design.netlist.instances[spare][1]["QN"]].append(places[spare])
        for port, pin in site.get("replaces", {}).items():
            inst_name = pin.rsplit("/", 1)[0]
            net_points[f"respin_{name}_{port}"].append(places[inst_name])
        for net in list(net_points):
            net_points[net] = [point for point in net_points[net]
                               if plan.distance(point, centers[name]) <= plan.LOCAL_UM]
        counts = Counter(label for label, _ in gates.values())
        for reach in REACHES_UM:
            near = {label: within(design, names, site_cells[name], reach) for label, names in spares.items()}
            free = {label: [spare for spare in names if spare not in taken] for label, names in near.items()}
            if all(len(free.get(label, [])) >= count for label, count in counts.items()):
                break
            if stand_in_inverters(gates, counts, free, report, name, reach):
                break
        else:
            sys.exit(f"the {name} site finds too few spares within {reach:.0f} um: " + ", ".join(
                f"{label} {len(free.get(label, []))} of {count}" for label, count in sorted(counts.items())))
        chosen = plan.place_gates(design, gates, net_points, near, taken, centers[name],
                                  critical | {net for net, _ in relay_ends[name]})
        report.append(f"  gates    {name} {len(gates)}, spares within {reach:.0f} um: " + ", ".join(
            f"{label} {count} of {len(near.get(label, []))}" for label, count in sorted(counts.items())))
        for gate, (label, pins) in sorted(gates.items(), key=lambda item: chosen[item[0]]):
            spare = chosen[gate]
            report.append(f"    {spare:28s} {plan.distance(places[spare], centers[name]):5.1f} um  "
                          + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
            connections += [(spare, pin, net) for pin, net in pins.items()]
        for port, spare in flops[name].items():
            connections.append((spare, "D", f"respin_{name}_{port}_next"))
        for port, pin in site.get("replaces", {}).items():
            inst_name, pin_name = pin.rsplit("/", 1)
            old = design.netlist.instances[inst_name][1][pin_name]
            moves.append((inst_name, pin_name, old, f"respin_{name}_{port}"))
        nets.extend(sorted({net for net in bit_net.values() if net.startswith("respin_")} - set(nets)))

    used = Counter(plan.kind(design.netlist.instances[spare][0]) for spare in {item[0] for item in connections}
                   if spare.startswith("spare_"))
    report.append("spares used: " + ", ".join(f"{label} {count}" for label, count in sorted(used.items())))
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
