import argparse
import csv
import itertools
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple

from chain_description import Graph, NetlistError, bit_name, read_models, read_netlist, read_used_spares
from liberty import LibertyError, read_library
from saif_pins import SaifError, parse, scope_nets

STATES = ("T0", "T1", "TX", "TZ", "TC")
ENUMERATION_LIMIT = 6
CAUSES = ("clock-gate enable", "tie cell load", "constant in test mode", "SRAM side", "held input port",
          "unconnected", "other")
HELD_CAUSES = ("one level in held states", "unknown in held states", "masked at 0", "masked at 1", "masked at both levels")
LEVELS = {"0": 0, "1": 1}
PROBE_CHUNK = 500
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

Pin = namedtuple("Pin", "instance cell pin net levels held_levels stressed_levels")


# ACTIVITY
def read_activity(path, scope):
    """The window's length and each net's time at 0, 1, X and Z and its toggles."""
    with open(path) as handle:
        saif = parse(handle.read(), path)
    durations = [item for item in saif[1:] if isinstance(item, list) and item[:1] == ["DURATION"]]
    if len(durations) != 1 or len(durations[0]) != 2 or not durations[0][1].isdigit():
        raise SaifError(f"{path}: no DURATION")
    window = int(durations[0][1])
    if window <= 0:
        raise SaifError(f"{path}: an empty window")
    nets = {}
    for name, entries in scope_nets(saif, scope, path).items():
        values = dict.fromkeys(STATES, 0)
        for entry in entries:
            if len(entry) == 2 and entry[0] in STATES:
                if not entry[1].isdigit():
                    raise SaifError(f"{path}: net {name} has {entry[0]} {entry[1]}")
                values[entry[0]] = int(entry[1])
        if values["T0"] + values["T1"] + values["TX"] + values["TZ"] != window:
            raise SaifError(f"{path}: the times of net {name} do not add up to the window of {window}")
        nets[name] = values
    if not nets:
        raise SaifError(f"{path}: no nets under {scope}")
    return window, nets


def seen(values, least=1):
    """The levels that a net held for at least so many ticks, as a word such as 0, 1, 01 or 0x."""
    return "".join(level for level, key in (("0", "T0"), ("1", "T1"), ("x", "TX"), ("z", "TZ")) if values[key] >= least)


def constant_of(values, window):
    if values["T0"] == window:
        return 0
    if values["T1"] == window:
        return 1
    return None


# DESIGN
def literal_bit(bit):
    """The value of one bit of a constant such as 1'b1 in a connection, or None."""
    text, position = bit[1].rsplit(":", 1)
    width_text, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if any(digit in "xXzZ?" for digit in digits):
        return None
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return (value >> (width - 1 - int(position))) & 1


class Design:
    def __init__(self, netlist_path, model_paths, liberty_path, used=frozenset()):
        self.used = used
        self.models = read_models(model_paths)
        self.netlist = read_netlist(netlist_path, self.models)
        self.graph = Graph(self.netlist, self.models)
        self.library, self.power_unit, self.voltage = read_library(liberty_path)
        self.bits = {}                   # net name -> its bit in the netlist
        for _, connections in self.netlist.instances.values():
            for bits in connections.values():
                for bit in bits:
                    if bit[0] != "'const":
                        root = self.netlist.root(bit)
                        self.bits[bit_name(root)] = root
        self.ports = {bit_name(bit): direction for bit, direction in self.netlist.ports.items()}
        for bit in self.netlist.ports:
            self.bits[bit_name(self.netlist.root(bit))] = self.netlist.root(bit)
        self.cells = {}                  # standard cells with a Liberty view: instance -> cell
        self.macros = {}                 # the others: instance -> cell
        for instance, (cell, _) in self.netlist.instances.items():
            (self.cells if cell in self.library else self.macros)[instance] = cell

    def net(self, bit):
        """The name of the net on a pin bit, ('const', value) for a constant."""
        if bit[0] == "'const":
            return ("const", literal_bit(bit))
        return bit_name(self.netlist.root(bit))

    def pin_bits(self, instance):
        """Each pin bit of an instance with its direction and net, bus pins by bit."""
        cell, connections = self.netlist.instances[instance]
        model = self.models[cell]
        for pin, direction in model.direction.items():
            bits = connections.get(pin)
            if not bits:
                yield pin, direction, None
                continue
            for position, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                yield name, direction, self.net(bit)

    def logic_cells(self):
        """Standard cells with an output, so not fill, decap or antenna diodes, and not the
        spare cells, whose inputs stay on tie cells until an ECO takes them. The spares
        that an ECO uses are logic."""
        return [instance for instance, cell in self.cells.items()
                if self.library[cell].outputs and (not instance.startswith("spare_") or instance in self.used)]

    def spare_cells(self):
        return [instance for instance, cell in self.cells.items()
                if self.library[cell].outputs and instance.startswith("spare_") and instance not in self.used]

    def spares_in_use(self):
        """Spare gates and flops, not their ties, with an input off a tie cell or an output
        with loads. A scan_en tap counts only by its output."""
        found = []
        for instance in self.spare_cells():
            cell = self.netlist.instances[instance][0]
            if cell.startswith("sg13g2_tie"):
                continue
            for pin, direction, net in self.pin_bits(instance):
                if not isinstance(net, str):
                    continue
                bit = self.bits[net]
                if direction == "output" and self.graph.loads.get(bit):
                    found.append(instance)
                    break
                driver = self.graph.driver.get(bit)
                # A scan_en tap hangs on the scan_en tree, so only its output shows a use.
                if direction == "input" and re.fullmatch(r"spare_.+_scan_en", instance):
                    continue
                if direction == "input" and driver is not None and (
                        driver[0] == "'port" or not self.netlist.instances[driver[0]][0].startswith("sg13g2_tie")):
                    found.append(instance)
                    break
        return found

    def nets(self):
        return set(self.bits)

    def driver_text(self, net):
        driver = self.graph.driver.get(self.bits.get(net))
        if driver is None:
            return "no driver"
        instance, pin = driver
        if instance == "'port":
            return f"port {pin}"
        return f"{self.netlist.instances[instance][0]} {instance}/{pin}"


# CONSTANTS
def propagate(design, sources):
    """Nets that the given source nets hold constant through the standard cells.

    Outputs of flops and latches stay unknown, except where the known inputs of their
    function decide them (a clock gate's output is 0 while its clock is 0)."""
    values = {net: value for net, value in sources.items()}
    loads = defaultdict(list)
    order = []
    for instance, cell in design.cells.items():
        view = design.library[cell]
        outputs = [(pin, net) for pin, direction, net in design.pin_bits(instance)
                   if direction == "output" and isinstance(net, str) and pin in view.function]
        if not outputs:
            continue
        inputs = [(pin, net) for pin, direction, net in design.pin_bits(instance) if direction == "input"]
        entry = (instance, view, inputs, outputs)
        order.append(entry)
        for _, net in inputs:
            if isinstance(net, str):
                loads[net].append(entry)

    def evaluate(entry):
        instance, view, inputs, outputs = entry
        pins = {}
        for pin, net in inputs:
            pins[pin] = net[1] if isinstance(net, tuple) else values.get(net)
        changed = []
        for pin, net in outputs:
            if net in values:
                continue
            function, names = view.function[pin]
            result = function(pins)
            if result is None:
                unknown = [name for name in names if name in pins and pins[name] is None]
                if 0 < len(unknown) <= ENUMERATION_LIMIT:
                    results = set()
                    for trial in itertools.product((0, 1), repeat=len(unknown)):
                        results.add(function({**pins, **dict(zip(unknown, trial))}))
                        if len(results) > 1:
                            break
                    if len(results) == 1:
                        result = results.pop()
            if result is not None:
                values[net] = result
                changed.append(net)
        return changed

    pending = list(order)
    while pending:
        entry = pending.pop()
        for net in evaluate(entry):
            pending.extend(loads[net])
    return values


# HELD STATES
# The testbench writes every net of the netlist at the start and the end of each held
# state, in the order of probe_order, through the task that write_probes generates.
def probe_order(design):
    return sorted(design.bits)


def probe_reference(bit):
    name, index = bit
    text = name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "
    return f"dut.{text}" + ("" if index is None else f"[{index}]")


def write_probes(design, netlist_path, output):
    names = probe_order(design)
    lines = [f"// written by scripts/stress_pins.py from {netlist_path}",
             f"localparam int PROBES = {len(names)};",
             "",
             "task automatic write_probes(input int file);"]
    for first in range(0, len(names), PROBE_CHUNK):
        references = ", ".join(probe_reference(design.bits[name]) for name in names[first:first + PROBE_CHUNK])
        lines.append(f'    $fwrite(file, "%b", {{{references}}});')
    lines += ['    $fwrite(file, "\\n");', "endtask", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    return len(names)


def read_held_states(folder, names):
    """Each held state of a run as its row of the state file and the values of the nets."""
    states_path = os.path.join(folder, "held_states.csv")
    values_path = os.path.join(folder, "held_values.txt")
    with open(states_path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise SaifError(f"{states_path}: no held states")
    samples = defaultdict(dict)
    with open(values_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 3 or not parts[0].isdigit() or parts[1] not in ("start", "end"):
                raise SaifError(f"{values_path}:{number}: not a line of STATE start|end VALUES")
            if len(parts[2]) != len(names) or set(parts[2]) - set("01xz"):
                raise SaifError(f"{values_path}:{number}: {len(parts[2])} values for {len(names)} nets")
            samples[int(parts[0])][parts[1]] = parts[2]
    states = []
    for row in rows:
        index = int(row["state"])
        sample = samples.pop(index, {})
        if set(sample) != {"start", "end"}:
            raise SaifError(f"{values_path}: held state {index} lacks its values at the start or the end")
        if sample["start"] != sample["end"]:
            changed = [names[position] for position, (first, last) in enumerate(zip(sample["start"], sample["end"]))
                       if first != last]
            raise SaifError(f"{values_path}: held state {index} ({row['kind']}) is not steady, changes on "
                            f"{len(changed)} of {len(names)} nets, such as {', '.join(changed[:3])}")
        states.append((row, sample["start"]))
    if samples:
        raise SaifError(f"{values_path}: values of states {sorted(samples)[:3]} that {states_path} does not list")
    return states


# STRESS CONDITION
# A pin is stressed at its level in a held state where flipping it alone would change
# what the cell drives. For a flop that is its state after any clear or preset and the
# next state that a clock edge would load, and its clock pin counts where the two differ.
# For a clock gate it is the latch node and the gated clock.
def stored_value(view, inputs, outputs, names, settle=None):
    """The stored value that the simulated outputs leave possible where there is one, and
    whether any is possible at all."""
    possible = []
    for value in (0, 1):
        state = {names[0]: value}
        if names[1]:
            state[names[1]] = 1 - value
        steady = settle(value) if settle is not None else value
        if steady is not None and steady != value:
            continue
        values = {**inputs, **state}
        produced = {pin: view.function[pin][0](values) for pin in view.function if pin in outputs}
        if all(outputs[pin] is None or result is None or result == outputs[pin] for pin, result in produced.items()):
            possible.append(value)
    return (possible[0] if len(possible) == 1 else None), bool(possible)


def sensitized(view, inputs, outputs):
    """The input pins whose flip would change the cell, and whether the simulated outputs
    agree with the Liberty functions."""
    functions = [pin for pin in view.function if pin in outputs]
    clocks = set()
    if view.flop:
        flop = view.flop
        stored, agrees = stored_value(view, inputs, outputs, (flop.state, flop.inverted_state),
                                      lambda value: flop.settle(inputs, value)[0])
        observe = lambda values: flop.settle(values, stored)
        clocks = set(flop.clocked_on[1])
    elif view.state_table:
        table = view.state_table
        stored, agrees = stored_value(view, inputs, outputs, (table.node, None), lambda value: table.settle(inputs, value))

        def observe(values):
            node = table.settle(values, stored)
            return (node,) + tuple(view.function[pin][0]({**values, table.node: node}) for pin in functions)
    else:
        observe = lambda values: tuple(view.function[pin][0](values) for pin in functions)
        agrees = all(outputs[pin] is None or result is None or result == outputs[pin]
                     for pin, result in zip(functions, observe(inputs)))

    base = observe(inputs)
    found = []
    for pin, value in inputs.items():
        if value is None:
            continue
        if pin in clocks:
            settled, following = base
            if settled is not None and following is not None and settled != following:
                found.append(pin)
            continue
        flipped = observe({**inputs, pin: 1 - value})
        if any(first is not None and second is not None and first != second for first, second in zip(base, flipped)):
            found.append(pin)
    return tuple(found), agrees


def stress_levels(design, states, position):
    """The levels at which some held state stresses each input pin of a logic cell, and
    the cell states whose simulated outputs disagree with the Liberty functions."""
    stressed = defaultdict(set)
    disagreements = Counter()
    results = {}
    for instance in design.logic_cells():
        cell = design.netlist.instances[instance][0]
        view = design.library[cell]
        if view.latch:
            raise LibertyError(f"{instance} is a latch ({cell}), for which the stress condition is not evaluated")
        pins = list(design.pin_bits(instance))
        for _, values in states:
            inputs = {}
            outputs = {}
            for pin, direction, net in pins:
                if net is None:
                    level = None
                elif isinstance(net, tuple):
                    level = net[1]
                else:
                    level = LEVELS.get(values[position[net]])
                (inputs if direction == "input" else outputs)[pin] = level
            key = (cell, tuple(inputs.items()), tuple(outputs.items()))
            if key not in results:
                results[key] = sensitized(view, inputs, outputs)
            found, agrees = results[key]
            if not agrees:
                disagreements[cell] += 1
            for pin in found:
                stressed[(instance, pin)].add(str(inputs[pin]))
    return stressed, disagreements


# COVERAGE
def coverage(design, nets, states, position):
    """Each input pin of a logic cell and of a macro, with the levels that its net took
    at any time, in held states and, for logic cells, under the stress condition."""
    stressed, disagreements = stress_levels(design, states, position)
    logic = []
    macro = []
    missing = set()
    for instance in design.logic_cells() + sorted(design.macros):
        cell = design.netlist.instances[instance][0]
        for pin, direction, net in design.pin_bits(instance):
            if direction != "input":
                continue
            if net is None:
                levels = held_levels = ""
            elif isinstance(net, tuple):
                levels = held_levels = "" if net[1] is None else str(net[1])
            elif net in nets and net in position:
                levels = seen(nets[net])
                held_levels = "".join(sorted({values[position[net]] for _, values in states}))
            else:
                missing.add(net)
                continue
            stressed_levels = "".join(sorted(stressed.get((instance, pin), ())))
            (macro if instance in design.macros else logic).append(
                Pin(instance, cell, pin, net, levels, held_levels, stressed_levels))
    return logic, macro, missing, disagreements


def both_levels(levels):
    return "0" in levels and "1" in levels


def classify(design, window, nets, uncovered, test_ports):
    """The cause of each pin that was not driven to both levels."""
    constant_ports = {port: constant_of(nets[port], window) for port, direction in design.ports.items()
                      if direction == "input" and port in nets and constant_of(nets[port], window) is not None}
    missing = [port for port in test_ports if port not in constant_ports]
    if missing:
        raise SaifError(f"test ports {', '.join(missing)} are not constant in the window")
    sram_outputs = {}
    for instance in design.macros:
        for pin, direction, net in design.pin_bits(instance):
            if direction == "output" and isinstance(net, str) and net in nets and constant_of(nets[net], window) is not None:
                sram_outputs[net] = constant_of(nets[net], window)

    levels = [("tie cell load", {}),
              ("constant in test mode", {port: constant_ports[port] for port in test_ports}),
              ("SRAM side", sram_outputs),
              ("held input port", {port: value for port, value in constant_ports.items()})]
    sources = {}
    constants = []
    for cause, added in levels:
        sources = {**sources, **added}
        constants.append((cause, propagate(design, sources)))

    # Every net that the propagation holds constant must be that constant in the run.
    disagreements = [net for net, value in constants[-1][1].items() if isinstance(net, str) and net in nets
                     and constant_of(nets[net], window) != value]

    causes = {}
    for pin in uncovered:
        net = pin.net
        kind = design.models[pin.cell].kind()
        if net is None:
            cause, detail = "unconnected", "no net on the pin"
        elif kind == "clock_gate" and pin.pin in ("GATE", "SCE"):
            cause, detail = "clock-gate enable", design.driver_text(net) if isinstance(net, str) else "constant"
        elif isinstance(net, tuple):
            cause, detail = "tie cell load", "constant in the netlist"
        else:
            cause = next((name for name, values in constants if net in values), "other")
            detail = design.driver_text(net)
            if cause == "other":
                registers = fan_in(design, net)
                detail += f", fan-in of {registers} registers and ports"
                if "x" in pin.levels and "0" not in pin.levels and "1" not in pin.levels:
                    detail = "x in the whole window, " + detail
        causes[(pin.instance, pin.pin)] = (cause, detail)
    return causes, disagreements


def pin_role(design, pin):
    view = design.library[pin.cell]
    if view.flop:
        if pin.pin in view.flop.clocked_on[1]:
            return "flop clock"
        if view.flop.clear and pin.pin in view.flop.clear[1] or view.flop.preset and pin.pin in view.flop.preset[1]:
            return "flop reset"
        return "flop data"
    return "clock gate" if view.state_table else "logic"


def held_cause(design, pin):
    """The cause of a pin driven to both levels that held states do not stress at both."""
    role = pin_role(design, pin)
    if not both_levels(pin.held_levels):
        if "x" in pin.held_levels or "z" in pin.held_levels:
            return "unknown in held states", f"{role}, held at {pin.held_levels}"
        return "one level in held states", f"{role}, held at {pin.held_levels}"
    missed = [level for level in "01" if level not in pin.stressed_levels]
    cause = "masked at both levels" if len(missed) == 2 else f"masked at {missed[0]}"
    return cause, f"{role}, {design.driver_text(pin.net) if isinstance(pin.net, str) else 'constant'}"


def fan_in(design, net):
    """The registers, macros and ports at the start of a net's combinational cone."""
    starts = set()
    seen_nets = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen_nets:
            continue
        seen_nets.add(current)
        driver = design.graph.driver.get(design.bits.get(current))
        if driver is None:
            continue
        instance, pin = driver
        view = design.library.get(design.netlist.instances[instance][0]) if instance != "'port" else None
        if view is None or pin not in view.function or any(name not in view.direction or view.direction[name] != "input"
                                                          for name in view.function[pin][1]):
            starts.add(pin if instance == "'port" else instance)
            continue
        for _, direction, source in design.pin_bits(instance):
            if direction == "input" and isinstance(source, str):
                pending.append(source)
    return len(starts)


# REPORT
def share(count, total):
    return f"{count} ({100.0 * count / max(total, 1):.2f}%)"


def count_lines(label, logic, macro, states):
    kinds = Counter(row["kind"] for row, _ in states)
    total = len(logic)
    driven = sum(1 for pin in logic if both_levels(pin.levels))
    held = sum(1 for pin in logic if both_levels(pin.held_levels))
    at_zero = sum(1 for pin in logic if "0" in pin.stressed_levels)
    at_one = sum(1 for pin in logic if "1" in pin.stressed_levels)
    stressed = sum(1 for pin in logic if both_levels(pin.stressed_levels))
    lines = [
        f"{label}: {len(states)} held states ({', '.join(f'{count} {kind}' for kind, count in kinds.items())})",
        f"{label}, standard-cell input pins: {total}",
        f"  (i) driven to both levels: {share(driven, total)}",
        f"  (ii) at both levels in held states: {share(held, total)}",
        f"  (iii) stressed at 0: {share(at_zero, total)}, at 1: {share(at_one, total)}, "
        f"at both levels: {share(stressed, total)}",
        f"{label}, SRAM input pins: {len(macro)}, (i) driven to both levels: "
        f"{share(sum(1 for pin in macro if both_levels(pin.levels)), len(macro))}, (ii) at both levels in held states: "
        f"{share(sum(1 for pin in macro if both_levels(pin.held_levels)), len(macro))}",
    ]
    return lines, driven


def write_table(path, pins, causes):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "pin", "net", "levels", "held_levels", "stressed_levels", "cause", "detail"])
        order = CAUSES + HELD_CAUSES
        for pin in sorted(pins, key=lambda pin: (order.index(causes[(pin.instance, pin.pin)][0]), pin.instance, pin.pin)):
            net = pin.net if isinstance(pin.net, str) else "" if pin.net is None else f"constant {pin.net[1]}"
            writer.writerow([pin.instance, pin.cell, pin.pin, net, pin.levels, pin.held_levels, pin.stressed_levels,
                             *causes[(pin.instance, pin.pin)]])


def common_arguments(parser):
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells, for their functions")


def main():
    parser = argparse.ArgumentParser(description="Counts the cell input pins that the stress set drives to 0 and to 1, "
                                                 "holds at both levels and stresses, and gives a cause for the others")
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes", help="write the testbench task that writes every net of the netlist")
    common_arguments(probes)
    probes.add_argument("output", help="include file for the testbench")
    count = commands.add_parser("count", help="count the pins of one or more runs")
    common_arguments(count)
    count.add_argument("output", help="folder for the summary and the pin tables")
    count.add_argument("--runs", nargs="+", required=True, metavar="LABEL=FOLDER",
                       help="folder of each run with activity.saif, held_states.csv and held_values.txt, the last one classified")
    count.add_argument("--scope", required=True, help="instance path of the netlist's top, parts split by /")
    count.add_argument("--test-ports", nargs="+", required=True, help="input ports held by test mode")
    count.add_argument("--minimum", type=float, help="fail below this percentage of pins driven to both levels")
    count.add_argument("--used-spares", help="CSV of the spares that an ECO uses, instance first, counted as logic")
    arguments = parser.parse_args()

    try:
        used = read_used_spares(arguments.used_spares) if getattr(arguments, "used_spares", None) else set()
        design = Design(arguments.netlist, arguments.models, arguments.liberty, used)
        if arguments.command == "probes":
            count = write_probes(design, arguments.netlist, arguments.output)
            print(f"{count} nets probed, written to {arguments.output}")
            return 0
        strangers = sorted(name for name in used if not name.startswith("spare_") or name not in design.netlist.instances)
        if strangers:
            raise NetlistError(f"{len(strangers)} listed spares are not spare cells of the netlist, such as {', '.join(strangers[:3])}")
        unlisted = design.spares_in_use()
        if unlisted:
            raise NetlistError(f"{len(unlisted)} spare cells are in use but not listed as used, so their pins would be left out, "
                               f"such as {', '.join(unlisted[:3])}")
        names = probe_order(design)
        position = {name: index for index, name in enumerate(names)}
        runs = []
        for item in arguments.runs:
            label, _, folder = item.partition("=")
            if not folder:
                raise SaifError(f"run {item!r} is not LABEL=FOLDER")
            window, nets = read_activity(os.path.join(folder, "activity.saif"), arguments.scope)
            runs.append((label, window, nets, read_held_states(folder, names)))
    except (NetlistError, LibertyError, SaifError, OSError, ValueError, KeyError) as problem:
        print(f"stress pins: {problem}", file=sys.stderr)
        return 1

    lines = []
    for label, window, nets, states in runs:
        try:
            logic, macro, missing, disagreements = coverage(design, nets, states, position)
        except LibertyError as problem:
            print(f"stress pins: {problem}", file=sys.stderr)
            return 1
        if missing:
            print(f"stress pins: {len(missing)} nets of the netlist are not in the activity of {label}, "
                  f"such as {', '.join(sorted(missing)[:3])}", file=sys.stderr)
            return 1
        if disagreements:
            print(f"stress pins: {sum(disagreements.values())} cell states of {label} in which the simulated outputs "
                  f"disagree with the Liberty functions, such as {', '.join(sorted(disagreements)[:3])}", file=sys.stderr)
            return 1
        run_lines, driven = count_lines(label, logic, macro, states)
        lines += run_lines

    label, window, nets, states = runs[-1]
    uncovered = [pin for pin in logic if not both_levels(pin.levels)]
    unstressed = [pin for pin in logic if not both_levels(pin.stressed_levels)]
    try:
        causes, disagreements = classify(design, window, nets, uncovered, arguments.test_ports)
    except (SaifError, LibertyError) as problem:
        print(f"stress pins: {problem}", file=sys.stderr)
        return 1
    if disagreements:
        print(f"stress pins: {len(disagreements)} nets that the cell functions hold constant are not constant in "
              f"the run, such as {', '.join(sorted(disagreements)[:3])}", file=sys.stderr)
        return 1
    for pin in unstressed:
        if (pin.instance, pin.pin) not in causes:
            causes[(pin.instance, pin.pin)] = held_cause(design, pin)

    by_cause = Counter(causes[(pin.instance, pin.pin)][0] for pin in uncovered)
    lines.append(f"{label}, (i) pins not driven to both levels: {len(uncovered)}")
    lines += [f"  {cause}: {by_cause.get(cause, 0)}" for cause in CAUSES]
    by_cause = Counter(causes[(pin.instance, pin.pin)][0] for pin in unstressed)
    roles = defaultdict(Counter)
    for pin in unstressed:
        roles[causes[(pin.instance, pin.pin)][0]][pin_role(design, pin)] += 1
    lines.append(f"{label}, (iii) pins not stressed at both levels: {len(unstressed)}")
    lines += [f"  {cause}: {by_cause.get(cause, 0)}" for cause in CAUSES]
    lines += [f"  {cause}: {by_cause.get(cause, 0)}"
              + (f" ({', '.join(f'{role} {count}' for role, count in roles[cause].most_common())})" if roles[cause] else "")
              for cause in HELD_CAUSES]
    lines.append("  (flops: the state after the clear and the next state; a clock pin counts where they differ. "
                 "Clock gates: the latch node and the gated clock)")
    cells = len(design.logic_cells())
    spares = design.spare_cells()
    spare_pins = sum(1 for instance in spares for _, direction, _ in design.pin_bits(instance) if direction == "input")
    excluded = len(design.cells) - cells - len(spares)
    lines.append(f"{cells} standard cells with inputs, {excluded} fill, decap and antenna cells left out, "
                 f"{len(design.macros)} SRAM macros counted apart")
    if arguments.used_spares:
        eco_cells = [instance for instance in design.logic_cells() if instance.startswith("spare_")]
        eco_pins = sum(1 for instance in eco_cells for _, direction, _ in design.pin_bits(instance) if direction == "input")
        lines.append(f"{len(eco_cells)} spare cells used by the ECO counted as logic, with {eco_pins} input pins")
    lines.append(f"{len(spares)} spare cells and their tie cells left out: {spare_pins} input pins held low; "
                 f"with them, (i) would be {100.0 * driven / (len(logic) + spare_pins):.2f}%")

    os.makedirs(arguments.output, exist_ok=True)
    write_table(os.path.join(arguments.output, "uncovered_pins.csv"), uncovered, causes)
    write_table(os.path.join(arguments.output, "unstressed_pins.csv"), unstressed, causes)
    with open(os.path.join(arguments.output, "summary.txt"), "w") as handle:
        handle.write(f"# written by scripts/stress_pins.py from {arguments.netlist}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if arguments.minimum is not None:
        percent = 100.0 * driven / len(logic)
        if percent < arguments.minimum:
            print(f"STRESS PINS FAIL: {percent:.2f}% of standard-cell input pins driven to both levels, "
                  f"below {arguments.minimum}%")
            return 1
    print(f"STRESS PINS DONE: {driven} of {len(logic)} pins driven to both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
