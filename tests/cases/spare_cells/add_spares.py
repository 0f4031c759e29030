import argparse
import csv
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import spare_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF without spares with the clusters of a plan and the revision tie pairs added")
    parser.add_argument("def_file")
    parser.add_argument("plan", help="CSV of scripts/spare_cells.py --plan on the same DEF")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--mix")
    parser.add_argument("--pitch", type=float)
    parser.add_argument("--anchor-copies", type=int)
    parser.add_argument("--scan-en-tap")
    arguments = parser.parse_args()

    settings = spare_cells.read_settings(arguments.settings, arguments)
    macros, sites = spare_cells.read_lef(arguments.lef)
    design = spare_cells.def_sections(arguments.def_file)
    dbu = design["dbu"]
    site_width, row_height = (round(size * dbu) for size in sites["CoreSite"])
    row_at = {}
    for x, y, count, _, step, orient in design["rows"]:
        row_at.setdefault(y, []).append((x, x + count * step, orient))
    tie = settings["tie"]
    tap = settings["tap"]

    # CLUSTERS
    with open(arguments.plan) as handle:
        plan = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not plan:
        sys.exit(f"add spares: no cluster in {arguments.plan}")
    components = []
    nets = []
    tap_pins = []
    ring_top = None
    for cluster in plan:
        name = cluster["cluster"]
        copies = 1 if name.startswith("grid_") else settings["copies"]
        content = spare_cells.cluster_content(settings["mix"], copies, macros, tie, settings["tie_fanout"], tap)
        masters = spare_cells.cluster_masters(content, tie)
        widths = [round(macros[master]["size"][0] * dbu) for master in masters]
        width, rows = spare_cells.cluster_block(widths, settings, row_height, site_width, dbu)
        centre_x, centre_y = float(cluster["x_um"]) * dbu, float(cluster["y_um"]) * dbu
        bottom = min(row_at, key=lambda y: abs(y - (centre_y - rows * row_height / 2)))
        origin = row_at[bottom][0][0]
        left = origin + round((centre_x - width / 2 - origin) / site_width) * site_width
        places = layout(masters, widths, left, bottom, settings["row_width"] * dbu if settings["row_width"] else width, row_height, row_at)
        counts = Counter()
        inputs = []
        tie_names = []
        for index, (master, (x, y, orient)) in enumerate(zip(masters, places)):
            if content["taps"] and index == len(masters) - 1:
                instance = f"spare_{name}_scan_en"
                tap_pins.append(f"( {instance} {macros[tap]['inputs'][0]} )")
            elif master == tie:
                instance = f"spare_{name}_tie_{len(tie_names)}"
                tie_names.append(instance)
            else:
                short = master[len("sg13g2_"):]
                instance = f"spare_{name}_{short}_{counts[short]}"
                counts[short] += 1
                inputs += [(instance, pin) for pin in macros[master]["inputs"]]
            components.append(f"    - {instance} {master} + FIXED ( {x} {y} ) {orient} ;")
        for index, instance in enumerate(tie_names):
            loads = inputs[index * settings["tie_fanout"]:(index + 1) * settings["tie_fanout"]]
            pins = " ".join(f"( {load} {pin} )" for load, pin in loads)
            nets.append(f"    - {instance}_net ( {instance} {macros[tie]['outputs'][0]} ) {pins} + USE SIGNAL ;")
        if name == "ring":
            ring_top = (left, bottom + rows * row_height)

    # REVISION TIES
    # Four pairs abut on the rows above the ring cluster.
    if ring_top is None:
        sys.exit(f"add spares: no ring cluster in {arguments.plan}")
    for bit in range(4):
        y = ring_top[1] + bit * row_height
        orient = row_orient(row_at, ring_top[0], y)
        high_width = round(macros["sg13g2_tiehi"]["size"][0] * dbu)
        components.append(f"    - u_ring_registers.u_revision.g_bit\\[{bit}\\].u_high sg13g2_tiehi + FIXED ( {ring_top[0]} {y} ) {orient} ;")
        components.append(f"    - u_ring_registers.u_revision.g_bit\\[{bit}\\].u_low sg13g2_tielo + FIXED ( {ring_top[0] + high_width} {y} ) {orient} ;")

    # WRITE
    # The taps join the net of the port scan_en.
    section = None
    port_net = re.compile(r"^( *- \S+ \( PIN scan_en \))")
    tapped = not tap_pins
    with open(arguments.def_file) as source, open(arguments.output, "w") as output:
        for line in source:
            if not tapped and port_net.match(line):
                line = port_net.sub(lambda found: found.group(1) + " " + " ".join(tap_pins), line, 1)
                tapped = True
            if line.startswith("COMPONENTS "):
                line = f"COMPONENTS {int(line.split()[1]) + len(components)} ;\n"
            elif line.startswith("NETS "):
                line = f"NETS {int(line.split()[1]) + len(nets)} ;\n"
            elif line.startswith("END COMPONENTS"):
                output.write("\n".join(components) + "\n")
            elif line.startswith("END NETS"):
                output.write("\n".join(nets) + "\n")
            output.write(line)
    if not tapped:
        sys.exit(f"add spares: no net on the port scan_en in {arguments.def_file} for the scan_en taps")
    print(f"add spares: {len(plan)} clusters, {len(components) - 8 - len(tap_pins)} spares and ties, {len(tap_pins)} scan_en taps, "
          f"{len(nets)} tie nets, 4 revision tie pairs")
    return 0


def row_orient(row_at, x, y):
    for low, high, orient in row_at.get(y, []):
        if low <= x < high:
            return orient
    sys.exit(f"add spares: no row at ({x}, {y})")


def layout(masters, widths, left, bottom, limit, row_height, row_at):
    places = []
    x, y = left, bottom
    for width in widths:
        if x > left and x + width - left > limit:
            x, y = left, y + row_height
        places.append((x, y, row_orient(row_at, x, y)))
        x += width
    return places


if __name__ == "__main__":
    sys.exit(main())
