#!/usr/bin/env python3
"""Compare the components, die area and rows of two DEF files."""
import argparse
import re
import sys
from collections import Counter

REPORT_LIMIT = 20
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


# DEF
# Statements end at a semicolon that stands as a token of its own, and the sections
# hold one statement per component or row.
def statements(text):
    tokens = []
    for token in text.split():
        if token == ";":
            yield tokens
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        yield tokens


def component(tokens, path):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{path}: unparsed component {' '.join(tokens[:8])!r}")
    name, master = tokens[1], tokens[2]
    placement = ("UNPLACED", None, None)
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in STATUSES:
            status = tokens[index + 1]
            if status == "UNPLACED":
                placement = (status, None, None)
                index += 2
                continue
            point = tokens[index + 2:index + 7]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS \
                    or not all(re.fullmatch(r"-?\d+", value) for value in point[1:3]):
                raise InputError(f"{path}: unparsed placement of {name}: {' '.join(tokens[index:index + 7])!r}")
            placement = (status, (int(point[1]), int(point[2])), point[4])
            index += 7
        else:
            index += 1
    return name, (master,) + placement


def read_def(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    text = re.sub(r"^[ \t]*#.*$", "", text, flags=re.M)
    if not re.search(r"^\s*END\s+DESIGN\s*$", text, re.M):
        raise InputError(f"{path}: no END DESIGN, so the file is cut short")
    design = {}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no {'UNITS' if not units else 'DIEAREA'} statement")
    design["units"] = int(units.group(1))
    design["die"] = " ".join(die.group(1).split())

    design["rows"] = {}
    for row in re.finditer(r"^\s*ROW\s+([^;]*);", text, re.M):
        fields = row.group(1).split()
        if fields[0] in design["rows"]:
            raise InputError(f"{path}: row {fields[0]} appears twice")
        design["rows"][fields[0]] = " ".join(fields[1:])
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statements")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    design["components"] = {}
    for tokens in statements(section.group(2)):
        name, fields = component(tokens, path)
        if name in design["components"]:
            raise InputError(f"{path}: component {name} appears twice")
        design["components"][name] = fields
    if len(design["components"]) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS {section.group(1)} declared, {len(design['components'])} read")
    return design


def describe(fields):
    master, status, location, orientation = fields
    if location is None:
        return f"{master} {status}"
    return f"{master} {status} ( {location[0]} {location[1]} ) {orientation}"


# COMPARISON
def compare(base, eco):
    differences = []
    if base["units"] != eco["units"]:
        differences.append(("units", f"UNITS: base {base['units']}, eco {eco['units']} per um"))
    if base["die"] != eco["die"]:
        differences.append(("die area", f"DIEAREA: base {base['die']}, eco {eco['die']}"))
    for name in sorted(set(base["rows"]) | set(eco["rows"])):
        if base["rows"].get(name) != eco["rows"].get(name):
            differences.append(("rows", f"row {name}: base {base['rows'].get(name, 'absent')}, eco {eco['rows'].get(name, 'absent')}"))
    components = sorted(set(base["components"]) | set(eco["components"]))
    for name in components:
        before = base["components"].get(name)
        after = eco["components"].get(name)
        if before == after:
            continue
        if before is None:
            differences.append(("added", f"added {name}: {describe(after)}"))
        elif after is None:
            differences.append(("removed", f"removed {name}: {describe(before)}"))
        else:
            changed = [label for label, old, new in zip(("master", "status", "location", "orientation"), before, after) if old != new]
            differences.append(("changed", f"changed {name} ({', '.join(changed)}): base {describe(before)}, eco {describe(after)}"))
    return len(components), differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base_def)
        eco = read_def(arguments.eco_def)
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)

    count, differences = compare(base, eco)
    print(f"compared {len(base['components'])} base and {len(eco['components'])} eco components ({count} names), "
          f"{len(base['rows'])} and {len(eco['rows'])} rows of {arguments.base_def} and {arguments.eco_def}")
    for kind, line in differences[:REPORT_LIMIT]:
        print(f"  {line}")
    if len(differences) > REPORT_LIMIT:
        print(f"  and {len(differences) - REPORT_LIMIT} more")
    if differences:
        kinds = Counter(kind for kind, line in differences)
        print(f"FAIL: differences found: {len(differences)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
        sys.exit(1)
    print("PASS: same components, die area and rows")


if __name__ == "__main__":
    main()
