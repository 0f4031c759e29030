#!/usr/bin/env python3
"""Put the routed nets of one DEF into another DEF of the same design."""
import argparse
import re
import sys

ROUTING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


class InputError(Exception):
    pass


# DEF
# Each statement of a section starts on a line of its own with a dash, as write_def
# writes them.
def section(text, keyword, path):
    match = re.search(rf"^{keyword} (\d+) ;\n(.*?)^END {keyword}\n", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {keyword} section")
    entries = {}
    for entry in re.split(r"^(?=\s*- )", match.group(2), flags=re.M):
        if not entry.strip():
            continue
        name = entry.split()[1]
        if name in entries:
            raise InputError(f"{path}: {keyword} entry {name} appears twice")
        entries[name] = entry
    if len(entries) != int(match.group(1)):
        raise InputError(f"{path}: {keyword} {match.group(1)} declared, {len(entries)} read")
    return match, entries


def connections(entry):
    tokens = ROUTING.split(entry, maxsplit=1)[0].split()
    if tokens[-1] == ";":
        tokens.pop()
    return " ".join(tokens)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")


# SPLICE
def splice(base_path, routed_path, names_path):
    base = read(base_path)
    routed = read(routed_path)
    names = read(names_path).split()
    if not names:
        raise InputError(f"{names_path}: no net names")

    nets_match, base_nets = section(base, "NETS", base_path)
    _, routed_nets = section(routed, "NETS", routed_path)
    if set(base_nets) != set(routed_nets):
        missing = sorted(set(base_nets) ^ set(routed_nets))
        raise InputError(f"{len(missing)} nets are in only one of {base_path} and {routed_path}, such as {missing[:5]}")
    for name in base_nets:
        if connections(base_nets[name]) != connections(routed_nets[name]):
            raise InputError(f"net {name} connects differently in {base_path} and {routed_path}")
    for name in names:
        if name not in base_nets:
            raise InputError(f"net {name} of {names_path} is in neither DEF")
        base_nets[name] = routed_nets[name]

    # The router can add vias of its own, which the nets then name.
    vias_match, base_vias = section(base, "VIAS", base_path)
    _, routed_vias = section(routed, "VIAS", routed_path)
    added_vias = 0
    for name, via in routed_vias.items():
        if name not in base_vias:
            base_vias[name] = via
            added_vias += 1
        elif " ".join(via.split()) != " ".join(base_vias[name].split()):
            raise InputError(f"via {name} differs between {base_path} and {routed_path}")

    parts = [
        base[:vias_match.start()],
        f"VIAS {len(base_vias)} ;\n", "".join(base_vias.values()), "END VIAS\n",
        base[vias_match.end():nets_match.start()],
        f"NETS {len(base_nets)} ;\n", "".join(base_nets.values()), "END NETS\n",
        base[nets_match.end():],
    ]
    routed_count = sum(1 for name in names if ROUTING.search(routed_nets[name]))
    return "".join(parts), len(names), routed_count, added_vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def", help="DEF whose nets outside the list are kept as they are")
    parser.add_argument("routed_def", help="DEF whose listed nets are taken")
    parser.add_argument("net_list", help="names of the nets to take, one per line")
    parser.add_argument("output_def")
    arguments = parser.parse_args()

    try:
        text, count, routed_count, new_vias = splice(arguments.base_def, arguments.routed_def, arguments.net_list)
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    with open(arguments.output_def, "w") as handle:
        handle.write(f"# written by scripts/splice_nets.py: the listed nets of {arguments.routed_def}, "
                     f"every other net of {arguments.base_def}\n")
        handle.write(text)
    print(f"wrote {arguments.output_def}: {count} nets of {arguments.routed_def}, {routed_count} of them with wires, "
          f"{new_vias} vias added")


if __name__ == "__main__":
    main()
