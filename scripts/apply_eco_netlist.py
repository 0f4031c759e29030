#!/usr/bin/env python3
"""Apply the eco_connect lines of a metal-only change file to a flat layout netlist."""
import argparse
import re
import sys

SIMPLE = re.compile(r"[A-Za-z_][\w$]*")


class InputError(Exception):
    pass


# CHANGE FILE
# The change file is Tcl that may only call eco_connect. A word in braces is taken as it
# stands, and a bare word loses its backslashes as Tcl would read it.
def tcl_words(line, where):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            end = line.find("}", index)
            if end < 0 or "{" in line[index + 1:end]:
                raise InputError(f"{where}: unbalanced or nested braces")
            words.append(line[index + 1:end])
            index = end + 1
        else:
            word = []
            while index < len(line) and not line[index].isspace():
                if line[index] == "\\" and index + 1 < len(line):
                    word.append(line[index + 1])
                    index += 2
                elif line[index] in "\"[]${};":
                    raise InputError(f"{where}: character {line[index]!r} needs braces")
                else:
                    word.append(line[index])
                    index += 1
            words.append("".join(word))
    return words


def read_changes(path):
    changes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = tcl_words(text, f"{path}:{number}")
            if len(words) != 4 or words[0] != "eco_connect":
                raise InputError(f"{path}:{number}: not an eco_connect with an instance, a pin and a net: {text!r}")
            changes.append((f"{path}:{number}", words[1], words[2], words[3]))
    return changes


# CELL PORTS
def read_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for module in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S | re.M):
            ports[module.group(1)] = {name.strip() for name in module.group(2).split(",") if name.strip()}
    return ports


# NAMES
# OpenROAD writes one statement an instance and ends an escaped name at a space. In the
# database the brackets of an escaped name are escaped, and bus bits of ports are not.
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |[A-Za-z_][\w$]*) \((.*?)\);\n", re.S | re.M)
DECLARATION = re.compile(r"^ (wire|input|output|inout) (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_][\w$]*);\n", re.M)


def database_name(token):
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:].rstrip())
    return token


def verilog_token(name):
    plain = name.replace("\\", "")
    return plain if SIMPLE.fullmatch(plain) else "\\" + plain + " "


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    instances = {database_name(match.group(2)): match for match in INSTANCE.finditer(text)}
    nets = {}
    declaration_end = 0
    for match in DECLARATION.finditer(text):
        token = match.group(4)
        if match.group(2) is None:
            nets[database_name(token)] = token
        else:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            for bit in range(low, high + 1):
                nets[f"{token}[{bit}]"] = f"{token}[{bit}]"
        declaration_end = max(declaration_end, match.end())
    if not instances or not declaration_end:
        raise InputError(f"{path}: no instances or no declarations found")
    if min(match.start() for match in instances.values()) < declaration_end:
        raise InputError(f"{path}: declarations after the first instance")
    return text, instances, nets, declaration_end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell in the netlist")
    arguments = parser.parse_args()

    try:
        changes = read_changes(arguments.changes)
        ports = read_ports(arguments.models)
        text, instances, nets, declaration_end = read_netlist(arguments.netlist)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"apply_eco_netlist: {error}", file=sys.stderr)
        return 1
    if not changes:
        print(f"apply_eco_netlist: {arguments.changes}: no eco_connect lines", file=sys.stderr)
        return 1

    # CONNECTIONS
    errors = []
    bodies = {}
    new_nets = []
    for where, instance, pin, net in changes:
        if instance not in instances:
            errors.append(f"{where}: no instance {instance}")
            continue
        master = instances[instance].group(1)
        if master not in ports:
            errors.append(f"{where}: no model of {master}")
            continue
        if pin not in ports[master]:
            errors.append(f"{where}: {master} {instance} has no pin {pin}")
            continue
        if net not in nets:
            if re.search(r"(?<!\\)[\[\]]", net):
                errors.append(f"{where}: {net} is a bit of no declared bus")
                continue
            nets[net] = verilog_token(net)
            new_nets.append(net)
        body = bodies.get(instance, instances[instance].group(3))
        connection = re.compile(r"\." + pin + r"\((\\\S+ |[^()\s]*)\)")
        replacement = f".{pin}({nets[net]})"
        if connection.search(body):
            body = connection.sub(lambda match: replacement, body, count=1)
        else:
            body = body.rstrip() + ",\n    " + replacement
        bodies[instance] = body
    if errors:
        for error in errors:
            print(f"apply_eco_netlist: {error}", file=sys.stderr)
        return 1

    # OUTPUT
    cuts = [(declaration_end, declaration_end, "".join(f" wire {nets[net]};\n" for net in new_nets))]
    cuts += [(instances[name].start(3), instances[name].end(3), body) for name, body in bodies.items()]
    pieces = [f"// Generated by scripts/apply_eco_netlist.py from {arguments.netlist} and {arguments.changes}.\n"]
    position = 0
    for start, end, body in sorted(cuts, key=lambda cut: cut[0]):
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    try:
        with open(arguments.output, "w") as file:
            file.write("".join(pieces))
    except OSError as error:
        print(f"apply_eco_netlist: {error}", file=sys.stderr)
        return 1
    print(f"apply_eco_netlist: {len(changes)} pins moved on {len(bodies)} instances, {len(new_nets)} nets made")
    return 0


if __name__ == "__main__":
    sys.exit(main())
