#!/usr/bin/env python3
"""Count the placed cells of a DEF by class."""

import argparse
import csv
import re
import sys

# CLASSES
# Synthesis names its cells _NUMBER_ or by their RTL instance, the flow's repair and
# clock tree steps by a prefix. A cell of any other name or master stops the count.
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "input", "output", "port_buffer", "split", "wire",
                   "eco_slow")
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload")
HOLD_PREFIXES = ("hold",)
REMAP_PREFIXES = ("remap",)
LOGIC_MASTER = re.compile(r"sg13g2_(a|o|and|or|nand|nor|xor|xnor|inv|buf|mux|dlygate)[0-9a-z_]*_\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
CONSTANT_BUFFER = re.compile(r"sg13g2_(buf|inv)_")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
REGISTER_MASTER = re.compile(r"sg13g2_s?df")
SCAN_EN_TAP = re.compile(r"spare_.+_scan_en$")

COUNTED = [
    ("combinational logic", "logic"),
    ("registers", "register"),
    ("clock gates and clock muxes", "clock_cell"),
    ("tie cells", "tie"),
    ("clock-tree buffers", "clock_tree"),
    ("setup and electrical repair buffers", "repair"),
    ("hold buffers", "hold"),
    ("antenna diodes", "antenna"),
]
USED = ("spares used by the ECO", "spare_used")
SPARE = [("spare gates and flip-flops", "spare"), ("spare tie cells", "spare_tie"), ("spare scan_en taps", "spare_tap")]
APART = [("fill", "fill"), ("decap", "decap"), ("SRAM macros", "macro")]


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    declared = int(text[start:].split()[1])
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    if len(found) != declared:
        sys.exit(f"{path}: {len(found)} components read, {declared} declared")
    return found


def connections(path):
    """Pins of each net of the NETS section, as (instance, pin) pairs."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return nets


# CONSTANT NETS
# A constant net starts at a tie cell and may run on through buffers and inverters.
def constant_buffers(cells, nets):
    masters = dict(cells)
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y", "L_HI", "L_LO"):
                output_net[inst] = net
    front = [output_net[inst] for inst, master in cells
             if master in TIE_MASTERS and inst in output_net and not inst.startswith("spare_")]
    buffers = set()
    while front:
        following = []
        for net in front:
            for inst, pin in nets[net]:
                if pin == "A" and CONSTANT_BUFFER.match(masters.get(inst, "")) and inst not in buffers:
                    buffers.add(inst)
                    if inst in output_net:
                        following.append(output_net[inst])
        front = following
    return len(buffers)


# USED SPARES
def read_used(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(line for line in handle if line.strip() and not line.startswith("#")))
    if not rows or [word.strip() for word in rows[0]][:1] != ["instance"]:
        sys.exit(f"FAIL cell count: {path}: the header must start with instance")
    return {row[0].strip() for row in rows[1:] if row and row[0].strip()}


# A spare is in use when one of its pins shares a net with another pin, other than the
# tie net of its cluster. A scan_en tap sits on the scan_en tree, so only its output
# counts.
def spares_in_use(cells, nets):
    spares = {inst for inst, master in cells if inst.startswith("spare_") and master not in TIE_MASTERS}
    found = set()
    for net, pins in nets.items():
        if len(pins) < 2 or re.fullmatch(r"spare_.+_tie_\d+_net", net):
            continue
        found.update(inst for inst, pin in pins if inst in spares and (pin in ("X", "Y") or not SCAN_EN_TAP.match(inst)))
    return found


# CLOCK GATES
# A register is behind a gate when its clock net leads back, through clock buffers and
# inverters alone, to the output of a clock gate.
def gated_registers(cells, nets, used=frozenset()):
    masters = dict(cells)
    driver = {}
    input_net = {}
    clock_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                driver[net] = inst
            elif pin == "A":
                input_net[inst] = net
            elif pin == "CLK" and REGISTER_MASTER.match(masters.get(inst, "")) and (not inst.startswith("spare_") or inst in used):
                clock_net[inst] = net
    gated = 0
    for net in clock_net.values():
        for _ in range(64):
            inst = driver.get(net)
            if inst is None:
                break
            master = masters.get(inst, "")
            if master.startswith("sg13g2_slgcp"):
                gated += 1
                break
            if not CONSTANT_BUFFER.match(master) or inst not in input_net:
                break
            net = input_net[inst]
    return gated, len(clock_net)


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[master] = float(width) * float(height)
    return sizes


def classify(name, master, used=frozenset()):
    if name in used:
        return "spare_used"
    name = name.lstrip("\\")
    synthesized = re.match(r"_\d+_$", name) or re.match(r"[ug]_", name)
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if name.startswith("spare_"):
        if master in TIE_MASTERS:
            return "spare_tie"
        return "spare_tap" if SCAN_EN_TAP.match(name) else "spare"
    if master.startswith("sg13g2_antennanp"):
        return "antenna"
    if master in TIE_MASTERS:
        return "tie"
    if re.match(r"sg13g2_(s?df|dll|dlh)", master):
        return "register"
    if re.match(r"sg13g2_s?lgcp", master) or (master.startswith("sg13g2_mux2") and "clock_mux" in name):
        return "clock_cell"
    if not LOGIC_MASTER.match(master):
        return None
    if name.startswith(CLOCK_TREE_PREFIXES) and BUFFER_MASTER.match(master):
        return "clock_tree"
    if name.startswith(HOLD_PREFIXES) and BUFFER_MASTER.match(master):
        return "hold"
    if name.startswith(REPAIR_PREFIXES) and BUFFER_MASTER.match(master):
        return "repair"
    if name.startswith(REMAP_PREFIXES) or synthesized:
        return "logic"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tie-limit", type=int, required=True, help="tie cells and buffers on constant nets")
    parser.add_argument("--used-spares", help="CSV of the spares that an ECO uses, instance first")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    counted = COUNTED + ([USED] if arguments.used_spares else [])
    counts = {key: 0 for _, key in counted + SPARE + APART}
    areas = {key: 0.0 for _, key in counted + SPARE + APART}
    synthesized_buffers = 0
    remapped = 0
    unknown = []
    cells = components(arguments.def_file)
    nets = connections(arguments.def_file)

    # USED SPARES
    used = read_used(arguments.used_spares) if arguments.used_spares else set()
    spare_names = {name for name, master in cells if name.startswith("spare_") and master not in TIE_MASTERS}
    strangers = sorted(used - spare_names)
    unlisted = sorted(spares_in_use(cells, nets) - used)

    for name, master in cells:
        kind = classify(name, master, used)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        if master not in sizes:
            unknown.append(f"{name} ({master} has no size in the LEF)")
            continue
        counts[kind] += 1
        areas[kind] += sizes[master]
        if kind == "logic" and BUFFER_MASTER.match(master) and not name.lstrip("\\").startswith(REMAP_PREFIXES):
            synthesized_buffers += 1
        if kind == "logic" and name.lstrip("\\").startswith(REMAP_PREFIXES):
            remapped += 1

    lines = [f"Placed cells of {arguments.def_file}", ""]
    total = sum(counts[key] for _, key in counted)
    total_area = sum(areas[key] for _, key in counted)
    lines.append(f"{'class':40s} {'cells':>7s}  {'share':>6s}  {'area um2':>10s}  {'share':>6s}")
    for label, key in counted:
        lines.append(f"{label:40s} {counts[key]:7d}  {100.0 * counts[key] / total:5.1f}%  "
                     f"{areas[key]:10.1f}  {100.0 * areas[key] / total_area:5.1f}%")
    lines.append(f"{'standard cells as placed':40s} {total:7d}  {'':6s}  {total_area:10.1f}")
    lines.append("")
    spares = sum(counts[key] for _, key in SPARE)
    spare_area = sum(areas[key] for _, key in SPARE)
    for label, key in SPARE:
        lines.append(f"{label + ' (apart)':40s} {counts[key]:7d}  {'':6s}  {areas[key]:10.1f}")
    lines.append(f"{'placed with the spares':40s} {total + spares:7d}  {'':6s}  {total_area + spare_area:10.1f}")
    lines.append("")
    lines.append(f"of the logic, buffers and inverters      {synthesized_buffers:7d}")
    lines.append(f"of the logic, gates remapped by repair   {remapped:7d}")
    constant = constant_buffers(cells, nets)
    gated, registers = gated_registers(cells, nets, used)
    ties_in_all = counts["tie"] + constant
    lines.append(f"buffers and inverters on constant nets   {constant:7d}")
    lines.append(f"tie cells with those buffers             {ties_in_all:7d}  limit {arguments.tie_limit}")
    lines.append(f"registers behind a clock gate            {gated:7d}  of {registers}, {100.0 * gated / max(registers, 1):.1f}%")
    lines.append("")
    for label, key in APART:
        lines.append(f"{label + ' (not counted)':40s} {counts[key]:7d}  {'':6s}  {areas[key]:10.1f}")
    if unknown:
        lines.append("")
        lines.extend(f"unclassified: {entry}" for entry in unknown[:20])
    if strangers or unlisted:
        lines.append("")
        lines.extend(f"listed as used, not a spare: {name}" for name in strangers[:20])
        lines.extend(f"in use, not listed as used: {name}" for name in unlisted[:20])
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown:
        sys.exit(f"FAIL cell count: {len(unknown)} cells of no class")
    if strangers:
        sys.exit(f"FAIL cell count: {len(strangers)} listed spares are not spare cells of the DEF, such as {strangers[0]}")
    if unlisted:
        sys.exit(f"FAIL cell count: {len(unlisted)} spare cells are in use and counted apart, not listed as used, "
                 f"such as {unlisted[0]}")
    if ties_in_all > arguments.tie_limit:
        sys.exit(f"FAIL cell count: {ties_in_all} tie cells and buffers on constant nets, over {arguments.tie_limit}")
    print(f"PASS cell count: {total} standard cells placed"
          + (f" with {counts['spare_used']} spares used by the ECO" if arguments.used_spares else "")
          + f", {spares} spare cells apart, {total + spares} in all, {ties_in_all} tie cells and buffers on constant nets")


if __name__ == "__main__":
    main()
