import argparse
import csv
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            found.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


class Statement:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][2]
        raise NetlistError(f"{self.source}:{line}: {message}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail(f"statement ends early, expected {expected or 'more'}")
        kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.items[self.index] if self.index < len(self.items) else (None, None, 0)
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def take_integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def done(self):
        return self.index >= len(self.items)


def statements(found, source):
    current = []
    for item in found:
        current.append(item)
        if item[1] == ";" or (item[0] == "name" and item[1] == "endmodule" and len(current) == 1):
            yield Statement(current, source)
            current = []
    if current:
        raise NetlistError(f"{source}:{current[0][2]}: statement without its semicolon")


# CELL MODELS
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = []

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def kind(self):
        pins = set(self.direction)
        if {"CLK", "SCD", "SCE", "Q"} <= pins:
            return "scan_flop"
        if {"CLK", "GCLK"} <= pins:
            return "clock_gate"
        if len(self.inputs) == 1 and len(self.outputs) == 1 and len(self.function) == 1:
            primitive, ports = self.function[0]
            if ports == [self.outputs[0], self.inputs[0]]:
                return {"buf": "buffer", "not": "inverter"}.get(primitive, "logic")
        if set(self.inputs) == {"A0", "A1", "S"} and len(self.outputs) == 1:
            return "mux"
        return "logic"


def read_models(paths):
    cells = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for line in text.splitlines():
            line = line.strip()
            start = re.match(r"module\s+(\w+)", line)
            if start:
                module = cells.setdefault(start.group(1), Cell(start.group(1)))
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            declaration = re.match(r"(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(\[[^\]]*\])?\s*([^;]*);", line)
            if declaration:
                for pin in declaration.group(3).split(","):
                    if pin.strip():
                        module.direction[pin.strip()] = declaration.group(1)
                continue
            gate = re.match(r"(buf|not)\s*(?:#\S+\s*)?(?:\w+\s*)?\(([^)]*)\)\s*;", line)
            if gate:
                module.function.append((gate.group(1), [port.strip() for port in gate.group(2).split(",")]))
            elif re.match(r"\w+\s*(?:\w+\s*)?\(", line) and not line.startswith(("specify", "if", "ifnone", "$", "(")):
                module.function.append((line.split("(")[0].split()[0], []))
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}                  # bit -> direction
        self.widths = {}                 # name -> (msb, lsb) or None
        self.instances = {}              # name -> (cell, {pin: [bits]})
        self.aliases = {}

    def root(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def bits_of(self, name):
        if name not in self.widths:
            self.widths[name] = None     # an implicit single wire
        packed = self.widths[name]
        if packed is None:
            return [(name, None)]
        msb, lsb = packed
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self, statement):
        if statement.peek() == "{":
            statement.take("{")
            bits = []
            while True:
                bits += self.expression(statement)
                if statement.peek() == ",":
                    statement.take(",")
                    continue
                statement.take("}")
                return bits
        kind = statement.items[statement.index][0] if not statement.done() else None
        if kind == "number":
            value = statement.take()
            if "'" not in value:
                statement.fail(f"bare number {value} as a connection")
            width_text = value.split("'")[0]
            width = int(width_text) if width_text else 32
            return [("'const", f"{value}:{position}") for position in range(width)]
        name = statement.take_name()
        if statement.peek() == "[":
            statement.take("[")
            first = statement.take_integer()
            if statement.peek() == ":":
                statement.take(":")
                second = statement.take_integer()
                statement.take("]")
                step = -1 if first >= second else 1
                return [(name, index) for index in range(first, second + step, step)]
            statement.take("]")
            return [(name, first)]
        return self.bits_of(name)


def read_netlist(path, cells):
    with open(path) as handle:
        found = tokens(handle.read(), path)
    netlist = Netlist()
    directions = {}
    for statement in statements(found, path):
        word = statement.take()
        if word == "module":
            if netlist.top is not None:
                statement.fail("a second module: the netlist must be flat")
            netlist.top = statement.take_name()
            while statement.take() != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            packed = None
            if statement.peek() == "[":
                statement.take("[")
                msb = statement.take_integer()
                statement.take(":")
                lsb = statement.take_integer()
                statement.take("]")
                packed = (msb, lsb)
            while True:
                name = statement.take_name()
                if word != "wire" or name not in netlist.widths:
                    netlist.widths[name] = packed
                if word != "wire":
                    directions[name] = word
                if statement.take() == ";":
                    break
        elif word == "assign":
            left = netlist.expression(statement)
            statement.take("=")
            right = netlist.expression(statement)
            statement.take(";")
            if len(left) != len(right):
                statement.fail("assignment of unequal widths")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif statement.items[0][0] == "name":
            cell = word
            if cell not in cells:
                statement.fail(f"cell {cell} has no model")
            instance = statement.take_name()
            statement.take("(")
            pins = {}
            while statement.peek() != ")":
                statement.take(".")
                pin = statement.take_name()
                statement.take("(")
                pins[pin] = [] if statement.peek() == ")" else netlist.expression(statement)
                statement.take(")")
                if statement.peek() == ",":
                    statement.take(",")
            statement.take(")")
            statement.take(";")
            for pin in pins:
                if pin not in cells[cell].direction:
                    statement.fail(f"{cell} has no pin {pin}")
            netlist.instances[instance] = (cell, pins)
        else:
            statement.fail(f"cannot read a statement that starts with {word!r}")
    if netlist.top is None:
        raise NetlistError(f"{path}: no module")
    for name, direction in directions.items():
        for bit in netlist.bits_of(name):
            netlist.ports[bit] = direction
    return netlist


def read_used_spares(path):
    """Instance names from an ECO's list of used spares (instance,cluster,cell)."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(line for line in handle if line.strip() and not line.startswith("#")))
    if not rows or [word.strip() for word in rows[0]][:1] != ["instance"]:
        raise NetlistError(f"{path}: the header must start with instance")
    return {row[0].strip() for row in rows[1:] if row and row[0].strip()}


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.errors = []
        for instance, (cell, pins) in netlist.instances.items():
            model = cells[cell]
            for pin, bits in pins.items():
                for bit in bits:
                    bit = netlist.root(bit)
                    if model.direction[pin] == "output":
                        if bit in self.driver:
                            self.errors.append(f"net {bit_name(bit)} has two drivers")
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
        for bit, direction in netlist.ports.items():
            root = netlist.root(bit)
            if direction == "input":
                self.driver[root] = ("'port", bit_name(bit))
            else:
                self.loads[root].append(("'port", bit_name(bit)))

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]].kind()

    def pin_bit(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return self.netlist.root(bits[0])

    def output_pin(self, instance):
        return self.cells[self.netlist.instances[instance][0]].outputs[0]

    def input_pin(self, instance):
        return self.cells[self.netlist.instances[instance][0]].inputs[0]

    def source(self, bit):
        """The driver of a net behind any buffers and inverters, and whether they invert."""
        inverted = False
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            instance, pin = self.driver.get(bit, (None, None))
            if instance is None:
                return None, None, inverted
            if instance == "'port":
                return "'port", pin, inverted
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return instance, pin, inverted
            inverted ^= kind == "inverter"
            bit = self.pin_bit(instance, self.input_pin(instance))
        return None, None, inverted

    def scan_loads(self, bit):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(bit, False)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin in self.loads.get(bit, []):
                if instance == "'port":
                    if pin.startswith("scan_out["):
                        found.append(("'port", pin, inverted))
                    continue
                kind = self.kind(instance)
                if kind == "scan_flop" and pin == "SCD":
                    found.append((instance, pin, inverted))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_bit(instance, self.output_pin(instance))
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "inverter")))
        return found

    def test_clock(self, instance):
        """The port that clocks a flop in shift, through clock gates, buffers and muxes.

        Shift holds test_mode and scan_en high, so a clock mux selected by either
        passes its A1 input: the root muxes pass the group's test clock, and the
        scan clock muxes of groups 1 to 3 pass their own scan clock (scan_clk0
        only in capture)."""
        bit = self.pin_bit(instance, "CLK")
        path = []
        while True:
            source, pin, inverted = self.source(bit)
            if inverted:
                return None, f"an inverted clock behind {' '.join(path) or instance}"
            if source is None:
                return None, "an undriven clock"
            if source == "'port":
                return pin, None
            kind = self.kind(source)
            path.append(source)
            if kind == "clock_gate":
                bit = self.pin_bit(source, "CLK")
            elif kind == "mux":
                select, select_pin, select_inverted = self.source(self.pin_bit(source, "S"))
                if select != "'port" or select_pin not in ("test_mode", "scan_en") or select_inverted:
                    return None, f"clock mux {source} not selected by test_mode or scan_en"
                bit = self.pin_bit(source, "A1")
            else:
                return None, f"a clock from {self.netlist.instances[source][0]} {source}"


# CHAINS
def trace(graph, chain_count, clock_count, balance, used=frozenset()):
    per_group = chain_count // clock_count
    flops = sorted(name for name in graph.netlist.instances if graph.kind(name) == "scan_flop")
    placed = {}
    chains = []
    errors = list(graph.errors)

    # Spare flops stay off the chains, with every input on a tie cell until an ECO
    # takes them. A spare flop that an ECO uses is traced like any other, and may stay
    # off the chains with its SCE held low.
    spares = [flop for flop in flops if flop.startswith("spare_") and flop not in used]
    eco_flops = [flop for flop in flops if flop.startswith("spare_") and flop in used]
    flops = [flop for flop in flops if not flop.startswith("spare_")]
    for flop in spares:
        for pin in ("CLK", "RESET_B", "D", "SCD", "SCE"):
            source, _, _ = graph.source(graph.pin_bit(flop, pin))
            master = graph.netlist.instances.get(source, ("",))[0]
            if not master.startswith("sg13g2_tie"):
                errors.append(f"spare {flop}: {pin} is not held by a tie cell")

    for flop in flops:
        source, pin, inverted = graph.source(graph.pin_bit(flop, "SCE"))
        if source != "'port" or pin != "scan_en" or inverted:
            errors.append(f"{flop}: scan enable not from scan_en")

    for chain in range(chain_count):
        group = chain // per_group
        clock = f"scan_clk{group}"
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        bit = graph.netlist.root(("scan_in", chain))
        members = []
        inverted = False
        out_inverted = None
        while True:
            loads = graph.scan_loads(bit)
            if len(loads) != 1:
                where = members[-1][0] if members else scan_in
                if not loads:
                    errors.append(f"chain {chain}: cut after {where}, which reaches no scan input or {scan_out}")
                else:
                    errors.append(f"chain {chain}: {where} forks to " + ", ".join(load[1] if load[0] == "'port" else load[0] for load in loads))
                break
            instance, pin, step_inverted = loads[0]
            inverted ^= step_inverted
            if instance == "'port":
                if pin != scan_out:
                    errors.append(f"chain {chain}: from {scan_in} ends at {pin}")
                out_inverted = inverted
                break
            if instance in placed:
                errors.append(f"chain {chain}: reaches {instance} again, already on chain {placed[instance]}")
                break
            placed[instance] = chain
            members.append((instance, inverted))
            bit = graph.pin_bit(instance, "Q")

        foreign = defaultdict(list)
        for instance, _ in members:
            port, problem = graph.test_clock(instance)
            if problem:
                errors.append(f"chain {chain}: {instance} has {problem}")
            elif port != clock:
                foreign[port].append(instance)
        for port, instances in foreign.items():
            errors.append(f"chain {chain}: {len(instances)} flops shift on {port}, not {clock}, from {instances[0]} on")
        chains.append(dict(chain=chain, group=group, clock=clock, scan_in=scan_in, scan_out=scan_out,
                           flops=members, out_inverted=out_inverted))

    loose = [flop for flop in flops if flop not in placed]
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")

    # ECO FLOPS
    off_chains = []
    for flop in eco_flops:
        source, pin, inverted = graph.source(graph.pin_bit(flop, "SCE"))
        if flop in placed:
            if source != "'port" or pin != "scan_en" or inverted:
                errors.append(f"{flop}: scan enable not from scan_en")
            continue
        master = graph.netlist.instances.get(source, ("",))[0]
        if (master, inverted) not in (("sg13g2_tielo", False), ("sg13g2_tiehi", True)):
            errors.append(f"{flop}: ECO flop off the chains, SCE not held low by a tie cell")
        off_chains.append(flop)
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > balance:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {balance}")
    return chains, errors, off_chains


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist and writes their description")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--balance", type=int, default=10, help="largest difference of chain lengths")
    parser.add_argument("--used-spares", help="CSV of the spares that an ECO uses, instance first")
    arguments = parser.parse_args()

    try:
        cells = read_models(arguments.models)
        netlist = read_netlist(arguments.netlist, cells)
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else set()
    except (NetlistError, OSError) as problem:
        print(f"chain description: {problem}", file=sys.stderr)
        return 1
    graph = Graph(netlist, cells)

    chain_count = sum(1 for name, _ in netlist.ports if name == "scan_in")
    clock_count = sum(1 for name, _ in netlist.ports if re.fullmatch(r"scan_clk\d+", name))
    outputs = sum(1 for name, _ in netlist.ports if name == "scan_out")
    if chain_count == 0 or clock_count == 0 or outputs != chain_count or chain_count % clock_count:
        print(f"chain description: {chain_count} scan inputs, {outputs} scan outputs and {clock_count} scan clocks do not form groups", file=sys.stderr)
        return 1

    strangers = sorted(name for name in used if not name.startswith("spare_") or name not in netlist.instances)
    if strangers:
        print(f"chain description: {len(strangers)} listed spares are not spare cells of the netlist, such as "
              f"{', '.join(strangers[:3])}", file=sys.stderr)
        return 1
    chains, errors, off_chains = trace(graph, chain_count, clock_count, arguments.balance, used)
    for error in errors:
        print(f"chain description: {error}", file=sys.stderr)
    if errors:
        return 1

    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "group", "clock", "scan_in", "scan_out", "length", "out_inverted",
                         "position", "flop", "inverted"])
        for chain in chains:
            length = len(chain["flops"])
            for position, (flop, inverted) in enumerate(chain["flops"], 1):
                writer.writerow([chain["chain"], chain["group"], chain["clock"], chain["scan_in"], chain["scan_out"],
                                 length, int(chain["out_inverted"]), position, flop, int(inverted)])
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    print(f"{len(chains)} chains in {clock_count} groups, lengths {lengths}")
    if arguments.used_spares:
        stitched = sum(1 for chain in chains for flop, _ in chain["flops"] if flop in used)
        print(f"{len(off_chains)} ECO flops off the chains with SCE held low, {stitched} stitched"
              + (f": {' '.join(off_chains)}" if off_chains else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
