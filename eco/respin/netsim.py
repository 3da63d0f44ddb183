# flat gate-level netlists under one random draw
import gzip
import hashlib
import os
import re
from collections import defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
MACRO_LIBS = [LIB_DIR / "fakeram_256x128.lib", LIB_DIR / "fakeregfile_64x64.lib"]

# yosys's internal gates, as the reference netlist holds them
INTERNAL = {
    "$_BUF_": ("A", "A"),
    "$_NOT_": ("A", "~A"),
    "$_AND_": ("A B", "A & B"),
    "$_NAND_": ("A B", "~(A & B)"),
    "$_OR_": ("A B", "A | B"),
    "$_NOR_": ("A B", "~(A | B)"),
    "$_XOR_": ("A B", "A ^ B"),
    "$_XNOR_": ("A B", "~(A ^ B)"),
    "$_ANDNOT_": ("A B", "A & ~B"),
    "$_ORNOT_": ("A B", "A | ~B"),
    "$_MUX_": ("A B S", "(A & ~S) | (B & S)"),
    "$_NMUX_": ("A B S", "~((A & ~S) | (B & S))"),
    "$_AOI3_": ("A B C", "~((A & B) | C)"),
    "$_OAI3_": ("A B C", "~((A | B) & C)"),
    "$_AOI4_": ("A B C D", "~((A & B) | (C & D))"),
    "$_OAI4_": ("A B C D", "~((A | B) & (C | D))"),
}

STATE_CELLS = re.compile(r"(SDF|DFF|DHL|DLL|ICG|\$_S?DFF|\$_DFF|\$_DLATCH|\$_ALDFF)")

# Each slice of the word draws its bits with one bias, so that wide AND and
# OR terms, such as a syndrome that is zero in all 20 rows, take both values.
SLICES = [(1, "or"), (1, "or"), (2, "or"), (2, "and"), (3, "or"), (3, "and"), (6, "or"), (6, "and")]


def word(name):
    slice_bits = WIDTH // len(SLICES)
    value = 0
    for index, (draws, combine) in enumerate(SLICES):
        part = None
        for draw in range(draws):
            digest = hashlib.blake2b(f"{name}/{index}/{draw}".encode(), digest_size=slice_bits // 8).digest()
            bits = int.from_bytes(digest, "little")
            part = bits if part is None else (part | bits if combine == "or" else part & bits)
        value |= part << (index * slice_bits)
    return value


def register_name(instance):
    """A flop's instance less the flow's type suffix: u_x.count[3]$_SDFFE_PP0P_ is u_x.count[3]."""
    return instance.split("$")[0]


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Library:
    """Pin directions and output functions of the kit's cells and the macros, slow corner."""

    def __init__(self):
        self.outputs = defaultdict(dict)
        self.inputs = defaultdict(set)
        for path in sorted(LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_*.lib*")) + MACRO_LIBS:
            self.read(path)
        for cell, (inputs, function) in INTERNAL.items():
            self.inputs[cell] = set(inputs.split())
            self.outputs[cell] = {"Y": function}

    def read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin:
                    if found.group(1) == "input":
                        self.inputs[cell].add(pin)
                    elif found.group(1) == "output":
                        self.outputs[cell].setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin in self.outputs[cell]:
                    self.outputs[cell][pin] = found.group(1)

    def is_output(self, cell, pin):
        if cell.startswith("$_"):
            return pin in ("Q", "Y")
        return bus(pin) in self.outputs.get(cell, {})

    def function(self, cell, pin):
        """The output as a Python expression of the cell's inputs, or None where it holds state."""
        if STATE_CELLS.match(cell):
            return None
        text = self.outputs.get(cell, {}).get(bus(pin))
        if text is None:
            return None
        if not set(re.findall(r"[A-Za-z_]\w*", text)) <= self.inputs[cell]:
            return None
        return text.replace("!", "~").replace("*", "&").replace("+", "|")


class Netlist:
    """The first module of a structural Verilog file, flat: instances with a net for each pin bit."""

    TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_$][\w$]*|\S")

    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.escaped = set()
        alias = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = self.TOKEN.findall(text)
        position = tokens.index(";") + 1
        while position < len(tokens) and tokens[position] != "endmodule":
            end = position
            while tokens[end] != ";":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            if statement[0] in ("input", "output", "wire", "inout"):
                self.declare(statement)
            elif statement[0] == "assign":
                split = statement.index("=")
                for left, right in zip(self.bits(statement[1:split]), self.bits(statement[split + 1:])):
                    alias[left] = right
            else:
                self.instance(statement)

        # assigns become aliases, the driven side named by its source
        def resolve(net):
            seen = 0
            while net in alias and seen < 64:
                net = alias[net]
                seen += 1
            return net

        self.alias = {net: resolve(net) for net in alias}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net in self.alias:
                    pins[pin] = self.alias[net]

    def net(self, name):
        return self.alias.get(name, name)

    def declare(self, statement):
        high = low = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = self.strip(token)
            if high is None:
                bits = [name]
            else:
                self.widths[name] = (high, low)
                bits = [f"{name}[{index}]" for index in self.span(high, low)]
            if statement[0] == "input":
                self.inputs.extend(bits)
            elif statement[0] == "output":
                self.outputs.extend(bits)

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def strip(self, token):
        if not token.startswith("\\"):
            return token
        if "[" in token:
            self.escaped.add(token[1:])
        return token[1:]

    def odb_name(self, name):
        """The database's name: brackets inside an escaped name are escaped there too."""
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def bits(self, tokens):
        """Bits of a connection, most significant first: net names, or 0 and 1 for constants."""
        bits = []
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", token)
            if constant:
                size, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
                value = int(re.sub(r"[xXzZ]", "0", digits.replace("_", "")), {"b": 2, "h": 16, "d": 10}[base])
                bits.extend(str((value >> shift) & 1) for shift in range(size - 1, -1, -1))
                index += 1
                continue
            name = self.strip(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    bits.extend(f"{name}[{bit}]" for bit in self.span(int(tokens[index + 2]), int(tokens[index + 4])))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if name in self.widths:
                bits.extend(f"{name}[{bit}]" for bit in self.span(*self.widths[name]))
            else:
                bits.append(name)
            index += 1
        return bits

    def instance(self, statement):
        cell = self.strip(statement[0])
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
                if depth == 0 and statement[index - 1] == ")":
                    break
        name = self.strip(statement[index])
        body = statement[index + 2:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] != ".":
                position += 1
                continue
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
                if depth == 0:
                    break
            bits = self.bits(body[position + 3:end - 1])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = end
        self.instances[name] = (cell, pins)


class Simulation:
    """Every net's value under one random draw. Registers draw by name, so two netlists of one design agree."""

    def __init__(self, netlist, library, names=(), rename=None):
        self.netlist = netlist
        self.library = library
        self.names = set(names)
        self.rename = rename or {}
        self.aliases = defaultdict(list)
        for wire, net in netlist.alias.items():
            self.aliases[net].append(wire)
        self.values = {"0": 0, "1": MASK}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        logic = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if library.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                    function = library.function(cell, pin)
                    if function is None:
                        self.values[net] = self.source(name, cell, pin, net)
                    else:
                        logic[net] = (name, cell, pin, function)
                else:
                    self.loads[net].append((name, pin))
        for bit in netlist.inputs:
            self.values[netlist.net(bit)] = word("port " + bit)
        self.evaluate(self.order(logic))

    def source(self, name, cell, pin, net):
        if STATE_CELLS.match(cell) and not cell.startswith("ICG"):
            # Synthesis names a register after one of the wires that its output
            # drives, so the other netlist's name is looked for among them.
            register = self.rename.get(name, register_name(name))
            for alias in [register, net] + sorted(self.aliases[net]):
                if alias in self.names:
                    register = alias
                    break
            self.registers[register] = name
            value = word("register " + register)
            return ~value & MASK if pin == "QN" else value
        return word(f"output {name}/{pin}")

    def order(self, logic):
        order = []
        state = {}
        for start in logic:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(net)
                    continue
                if net in state:
                    continue
                state[net] = True
                stack.append((net, True))
                name, cell, _, _ = logic[net]
                for pin, source in self.netlist.instances[name][1].items():
                    if source in logic and source not in state:
                        stack.append((source, False))
        return [(net, *logic[net]) for net in order]

    def evaluate(self, order):
        compiled = {}
        for net, name, cell, pin, function in order:
            key = (cell, pin)
            if key not in compiled:
                inputs = sorted(self.library.inputs[cell])
                compiled[key] = (inputs, eval(f"lambda {', '.join(inputs)}: {function}"))
            inputs, run = compiled[key]
            pins = self.netlist.instances[name][1]
            self.values[net] = run(*[self.values.get(pins.get(port), 0) for port in inputs]) & MASK

    def value(self, net):
        return self.values.get(self.netlist.net(net), 0)
