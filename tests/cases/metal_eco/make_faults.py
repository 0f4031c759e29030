"""Write a DEF with one standard cell moved by a site and one with a fill cell added."""
import argparse
import os
import re
import sys

ADDED_NAME = "eco_fault_fill"
ADDED_MASTER = "sg13g2_fill_1"
PLAIN_NAME = re.compile(r"[A-Za-z0-9_.]+$")
SKIPPED_MASTER = re.compile(r"sg13g2_(fill|decap|antenna)")
COMPONENT = re.compile(r"^( *- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)


def fail(message):
    sys.exit(f"make faults: {message}")


def section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        fail(f"no {name} section")
    return found


def header(base, fault):
    return f"# made by tests/cases/metal_eco/make_faults.py from {base}: {fault}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    text = open(arguments.base_def).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS statement")
    units = int(units.group(1))
    rows = [(int(row.group(1)), int(row.group(2)), int(row.group(3)))
            for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)]
    if not rows:
        fail("no rows")
    components = section(text, "COMPONENTS")

    # MOVED
    # The first placed standard cell with a plain name moves right by its row's site.
    for cell in COMPONENT.finditer(text, components.start(2), components.end(2)):
        if PLAIN_NAME.match(cell.group(2)) and cell.group(3).startswith("sg13g2_") and not SKIPPED_MASTER.match(cell.group(3)):
            break
    else:
        fail("no placed standard cell to move")
    x, y = int(cell.group(4)), int(cell.group(5))
    steps = [step for row_x, row_y, step in rows if row_y == y]
    if not steps:
        fail(f"{cell.group(2)} stands on no row")
    line = f"{cell.group(1)}{x + steps[0]} {y}{cell.group(6)}"
    moved = header(arguments.base_def, f"{cell.group(2)} moved by one site") + text[:cell.start()] + line + text[cell.end():]

    # ADDED
    # A fill cell goes below the lowest row, where the die has no cells, so that its
    # shapes overlap nothing of the base.
    lowest = min(rows, key=lambda row: row[1])
    pitch = min(row_y for row_x, row_y, step in rows if row_y > lowest[1]) - lowest[1]
    added_x, added_y = lowest[0], lowest[1] - 2 * pitch
    below = [found.group(2) for found in re.finditer(r"^ *- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", components.group(2), re.M)
             if int(found.group(3)) < lowest[1]]
    if added_y < 0 or below:
        fail(f"no free space below the lowest row at y {lowest[1]}")
    count = int(components.group(1))
    entry = f"    - {ADDED_NAME} {ADDED_MASTER} + PLACED ( {added_x} {added_y} ) N ;\n"
    added = (header(arguments.base_def, f"{ADDED_NAME} added") + text[:components.start(1)] + str(count + 1)
             + text[components.end(1):components.end(2)] + entry + text[components.end(2):])

    # OUTPUT
    os.makedirs(arguments.folder, exist_ok=True)
    open(os.path.join(arguments.folder, "moved.def"), "w").write(moved)
    open(os.path.join(arguments.folder, "added.def"), "w").write(added)
    with open(os.path.join(arguments.folder, "faults.txt"), "w") as handle:
        handle.write(header(arguments.base_def, "fault, instance, x and y in um"))
        handle.write(f"moved {cell.group(2)} {(x + steps[0]) / units:g} {y / units:g}\n")
        handle.write(f"added {ADDED_NAME} {added_x / units:g} {added_y / units:g}\n")
    print(f"moved {cell.group(2)} ({cell.group(3)}) from ( {x} {y} ) to ( {x + steps[0]} {y} )")
    print(f"added {ADDED_NAME} ({ADDED_MASTER}) at ( {added_x} {added_y} )")


if __name__ == "__main__":
    main()
