import argparse
import re
import sys
from collections import defaultdict

from chain_description import NetlistError, bit_name, read_models, read_netlist

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
HEADER = ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER", "TIMESCALE",
          "DURATION")


class SaifError(Exception):
    pass


# SAIF TEXT
def parse(text, source):
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise SaifError(f"{source}: a closing parenthesis too many")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        raise SaifError(f"{source}: not one SAIFILE form")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Timing tools take instance names as the layout writes them, with only the brackets
# escaped, and bus pins as plain bits.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def text_of(item):
    if isinstance(item, list):
        return "(" + " ".join(text_of(part) for part in item) + ")"
    return item


def scope_nets(saif, scope, source):
    """The NET entries of the instance at the scope, by unescaped name."""
    node = saif
    for name in scope.split("/"):
        children = [item for item in node if isinstance(item, list) and item[:1] == ["INSTANCE"]
                    and len(item) > 1 and unescape(item[1]) == name]
        if not children:
            raise SaifError(f"{source}: no instance {name} on the scope {scope}")
        node = children[0]
    nets = {}
    for item in node:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                if isinstance(entry, list) and entry and not isinstance(entry[0], list):
                    nets[unescape(entry[0])] = [part for part in entry[1:] if isinstance(part, list)]
    return nets


# NETLIST PINS
def pins_by_net(netlist):
    """Each net of the flat netlist with the instance pins on it, bus pins by bit."""
    pins = defaultdict(list)
    for instance, (cell, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                pins[bit_name(netlist.root(bit))].append((instance, name))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Writes a SAIF of nets as one of instance pins, as timing tools read it")
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF with the nets of the flat netlist under the scope")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top, parts split by /")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    arguments = parser.parse_args()

    try:
        cells = read_models(arguments.models)
        netlist = read_netlist(arguments.netlist, cells)
        with open(arguments.activity) as handle:
            saif = parse(handle.read(), arguments.activity)
        nets = scope_nets(saif, arguments.scope, arguments.activity)
    except (NetlistError, SaifError, OSError) as problem:
        print(f"saif pins: {problem}", file=sys.stderr)
        return 1

    pins = pins_by_net(netlist)
    found = [net for net in pins if net in nets]
    if not found:
        print(f"saif pins: no net of {arguments.netlist} is in {arguments.activity} under {arguments.scope}", file=sys.stderr)
        return 1

    by_instance = defaultdict(list)
    for net in found:
        for instance, pin in pins[net]:
            by_instance[instance].append((pin, nets[net]))

    # The ports stay on the scope's own NET list, and each instance gets its pins.
    header = [item for item in saif[1:] if isinstance(item, list) and item[:1] and item[0] in HEADER]
    port_names = {bit_name(bit) for bit in netlist.ports}
    with open(arguments.output, "w") as handle:
        handle.write("(SAIFILE\n")
        for item in header:
            handle.write(text_of(item) + "\n")
        parts = arguments.scope.split("/")
        for name in parts:
            handle.write(f"(INSTANCE {escape(name)}\n")
        handle.write("(NET\n")
        for net in sorted(port_names & nets.keys()):
            handle.write(text_of([escape(net)] + nets[net]) + "\n")
        handle.write(")\n")
        for instance in sorted(by_instance):
            handle.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, durations in sorted(by_instance[instance]):
                handle.write(text_of([pin] + durations) + "\n")
            handle.write(")\n)\n")
        handle.write(")\n" * len(parts))
        handle.write(")\n")

    pin_count = sum(len(pins[net]) for net in pins)
    annotated = sum(len(entries) for entries in by_instance.values())
    print(f"{len(found)} of {len(pins)} connected nets found in the activity, {annotated} of {pin_count} pins "
          f"on {len(by_instance)} instances, {len(port_names & nets.keys())} of {len(port_names)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
