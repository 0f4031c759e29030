#!/usr/bin/env python3
"""Trace the buffers on the SRAM input nets of a DEF back to their logical drivers and count them by cause."""

import argparse
import collections
import re
import statistics
import sys

# PINS AND CELLS
SRAM_MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
CLOCK_PINS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
REPEATER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
PIN_KINDS = [
    ("address", r"[AB]_ADDR"),
    ("data in", r"[AB]_DIN"),
    ("write enable", r"[AB]_WEN"),
    ("read enable", r"[AB]_REN"),
    ("memory enable", r"[AB]_MEN"),
    ("byte mask", r"[AB]_BM"),
    ("BIST address", r"[AB]_BIST_ADDR"),
    ("BIST data in", r"[AB]_BIST_DIN"),
    ("BIST byte mask", r"[AB]_BIST_BM"),
    ("BIST select and enables", r"[AB]_BIST_(EN|WEN|REN|MEN)"),
    ("other", r"[AB]_DLY"),
]

# Causes by instance prefix, in the order of the tables. The placement's own buffers and
# setup repair share the prefix rebuffer, and are told apart by the stage of the cell.
CAUSES = [
    ("hold repair, delay cells", None),
    ("hold repair, buffers", ("hold",)),
    ("port delay cells for hold", None),
    ("port buffers", ("input", "output", "port_buffer")),
    ("fanout trees of the flow", ("fanout_tree_",)),
    ("fanout repair", ("fanout",)),
    ("slew and capacitance repair", ("load_slew", "max_cap")),
    ("long wire repair", ("wire", "max_length")),
    ("placement buffers", None),
    ("setup repair", ("rebuffer", "split")),
    ("synthesis", None),
    ("clock tree", ("clkbuf", "clkload")),
    ("spare cells", ("spare_",)),
    ("remapped gates", ("remap",)),
]
FIRST_STAGE_PLACEMENT = ("global_place", "scan_stitch")
RTL_NAME = re.compile(r"(_\d+_|[ug]_\w+(\\?\[\d+\\?\])*\..+)$")


def cause_of(name, master, first_stage):
    delay = master.startswith("sg13g2_dlygate")
    for cause, prefixes in CAUSES:
        if prefixes and re.match(r"(%s)\d" % "|".join(re.escape(p) for p in prefixes), name):
            break
    else:
        cause = "synthesis" if RTL_NAME.match(name) else None
    if cause is None:
        return None
    if cause == "port buffers" and delay:
        return "port delay cells for hold"
    if delay:
        return "hold repair, delay cells"
    if cause == "setup repair" and first_stage in FIRST_STAGE_PLACEMENT:
        return "placement buffers"
    return cause


# LEF
def read_lefs(paths):
    sizes, directions, pin_boxes = {}, {}, {}
    for path in paths:
        master = pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "RECT" and in_port and pin and (master, pin) not in pin_boxes:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pin_boxes[(master, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END":
                if len(words) > 1 and words[1] == pin:
                    pin, in_port = None, False
                elif len(words) > 1 and words[1] == master:
                    master = None
                elif len(words) == 1:
                    in_port = False
    return sizes, directions, pin_boxes


# DEF
def def_section(text, keyword, path):
    start = text.find("\n%s " % keyword)
    end = text.find("\nEND %s" % keyword, start)
    if start < 0 or end < 0:
        sys.exit("FAIL sram repeaters: %s has no %s section" % (path, keyword))
    return text[start:end]


def read_components(text, path):
    section = def_section(text, "COMPONENTS", path)
    declared = int(section.split()[1])
    cells = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)([^;]*);", section):
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            cells[match.group(1)] = (match.group(2), None, None, None)
    if len(cells) != declared:
        sys.exit("FAIL sram repeaters: %s: %d components read, %d declared" % (path, len(cells), declared))
    return cells


def read_ports(text, path):
    ports = {}
    for entry in re.split(r"\n\s*- ", def_section(text, "PINS", path))[1:]:
        name = entry.split(None, 1)[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        ports[name] = (direction.group(1) if direction else None,
                       (int(place.group(1)), int(place.group(2))) if place else None)
    return ports


def routed_length(body):
    """Length of the wires of one net entry, in DEF units, vias and patches aside."""
    total = 0
    for segment in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", body):
        x0, y0 = int(segment.group(1)), int(segment.group(2))
        x1 = x0 if segment.group(3) == "*" else int(segment.group(3))
        y1 = y0 if segment.group(4) == "*" else int(segment.group(4))
        total += abs(x1 - x0) + abs(y1 - y0)
    return total


def read_nets(text, path):
    nets, lengths = {}, {}
    for entry in re.split(r"\n\s*- ", def_section(text, "NETS", path))[1:]:
        name = entry.split(None, 1)[0]
        head = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if "ROUTED" in entry:
            lengths[name] = routed_length(entry[entry.find("ROUTED"):])
    return nets, lengths


# GEOMETRY
def placed_box(cell, sizes, units):
    master, x, y, orientation = cell
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, width, height


def pin_position(inst, pin, cells, sizes, pin_boxes, ports, units):
    if inst == "PIN":
        place = ports.get(pin, (None, None))[1]
        return (place[0] / units, place[1] / units) if place else None
    cell = cells[inst]
    if cell[1] is None:
        return None
    x, y, width, height = placed_box(cell, sizes, units)
    offset = pin_boxes.get((cell[0], pin))
    if offset is None or not cell[0].startswith("RM_"):
        return x + width / 2, y + height / 2
    px, py = offset
    orientation = cell[3]
    if orientation == "N":
        return x + px, y + py
    if orientation == "S":
        return x + width - px, y + height - py
    if orientation == "FN":
        return x + width - px, y + py
    if orientation == "FS":
        return x + px, y + height - py
    sys.exit("FAIL sram repeaters: macro %s placed %s, which the script does not place pins for" % (inst, orientation))


def span(points):
    points = [point for point in points if point]
    if len(points) < 2:
        return 0.0
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def pin_kind(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for kind, pattern in PIN_KINDS:
        if re.fullmatch(pattern, base):
            return kind
    return None


def bank_of(inst):
    return inst.rsplit(".u_macro", 1)[0]


def load_kind(inst, master):
    if inst == "PIN":
        return "port"
    if master in SRAM_MASTERS:
        return "sram"
    if re.match(r"sg13g2_s?df", master):
        return "register"
    return "logic"


def median(values):
    return statistics.median(values) if values else 0.0


class Design:
    """Cells, nets and SRAM input paths of one DEF."""

    def __init__(self, path, sizes, directions):
        text = open(path).read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.cells = read_components(text, path)
        self.ports = read_ports(text, path)
        nets, self.lengths = read_nets(text, path)
        del text
        self.problems = []

        # CONNECTIVITY
        self.driver, self.loads, self.net_of = {}, collections.defaultdict(list), {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    direction = self.ports.get(pin, (None,))[0]
                    if direction == "INPUT":
                        self.driver.setdefault(net, []).append((inst, pin))
                    elif direction == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    continue
                master = self.cells[inst][0] if inst in self.cells else None
                direction = directions.get((master, pin))
                if direction is None:
                    self.problems.append("%s: no direction for %s pin %s (%s)" % (path, master, pin, inst))
                    continue
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver.setdefault(net, []).append((inst, pin))
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
        for net, sources in self.driver.items():
            if len(sources) > 1:
                self.problems.append("%s: net %s has %d drivers" % (path, net, len(sources)))

        # TRACE
        # Each SRAM input pin is followed up through buffers, inverters and delay cells
        # until the first other cell, port or tie cell, which is its logical driver.
        self.macros = sorted(inst for inst, cell in self.cells.items() if cell[0] in SRAM_MASTERS)
        if len(self.macros) != 16:
            self.problems.append("%s: %d SRAM macros found, 16 expected" % (path, len(self.macros)))
        self.paths = {}
        self.untraced = 0
        for macro in self.macros:
            master = self.cells[macro][0]
            for (owner, pin), direction in sorted(directions.items()):
                if owner != master or direction != "INPUT" or pin in CLOCK_PINS:
                    continue
                problem = self.trace(macro, pin)
                if problem:
                    self.problems.append("%s: %s %s: %s" % (path, macro, pin, problem))
                    self.untraced += 1
        self.path_cells = sorted({inst for chain, _, _ in self.paths.values() for inst in chain})

    def trace(self, macro, pin):
        if pin_kind(pin) is None:
            return "no pin kind"
        net = self.net_of.get((macro, pin))
        chain = []
        while True:
            if net is None or net not in self.driver:
                return "no driver on net %s after %d cells" % (net, len(chain))
            source, source_pin = self.driver[net][0]
            if not self.repeater(source):
                self.paths[(macro, pin)] = (chain, source, source_pin)
                return None
            if source in chain or len(chain) > 100:
                return "loop through %s" % source
            chain.append(source)
            net = self.repeater_input(source)

    def repeater(self, inst):
        return inst != "PIN" and bool(REPEATER_MASTER.match(self.cells[inst][0]))

    def repeater_input(self, inst):
        return self.net_of.get((inst, "A"))

    def repeater_output(self, inst):
        for pin in ("X", "Y"):
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--name", required=True, help="stage of the traced DEF, for example final")
    parser.add_argument("--label", required=True, help="layout or run that the figures belong to")
    parser.add_argument("--earlier", nargs="*", default=[], metavar="STAGE=DEF",
                        help="DEFs of the earlier stages, in flow order, to date each cell")
    parser.add_argument("--database-chains", metavar="FILE",
                        help="chains that sram_repeaters.tcl wrote from the database of the traced DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes, directions, pin_boxes = read_lefs(arguments.lef)
    design = Design(arguments.def_file, sizes, directions)
    cells, ports, units = design.cells, design.ports, design.units
    driver, loads, lengths = design.driver, design.loads, design.lengths
    paths, path_cells = design.paths, design.path_cells
    repeater, repeater_output = design.repeater, design.repeater_output
    routed = bool(lengths)
    problems = list(design.problems)

    # DATABASE
    # The chains read from the database must be those of the DEF, pin by pin.
    if arguments.database_chains:
        listed = {}
        for line in open(arguments.database_chains):
            words = line.split()
            if len(words) < 3:
                problems.append("%s: unreadable line %r" % (arguments.database_chains, line.rstrip()))
                continue
            listed[(words[0], words[1])] = (words[3:], words[2])
        for key in sorted(set(listed) | set(paths)):
            if key not in paths:
                problems.append("database pin %s %s is not traced in the DEF" % key)
            elif key not in listed:
                problems.append("DEF pin %s %s is not in the database chains" % key)
            elif listed[key] != (paths[key][0], paths[key][1]):
                problems.append("%s %s: database chain %s differs from the DEF" % (key[0], key[1], " ".join(listed[key][0])))

    # STAGES
    # A cell is dated by the earliest stage from which it stands on an SRAM input path in
    # every later DEF. The repairs of a later session can give a removed cell's name to
    # a new one, so the name alone is not enough.
    first_stage = {inst: arguments.name for inst in path_cells}
    stage_names = [entry.split("=", 1)[0] for entry in arguments.earlier] + [arguments.name]
    stage_counts = {arguments.name: (len(paths), sum(1 for chain, _, _ in paths.values() if chain), len(path_cells))}
    for entry in reversed(arguments.earlier):
        stage, path = entry.split("=", 1)
        earlier = Design(path, sizes, directions)
        problems.extend(earlier.problems)
        stage_counts[stage] = (len(earlier.paths), sum(1 for chain, _, _ in earlier.paths.values() if chain),
                               len(earlier.path_cells))
        on_paths = set(earlier.path_cells)
        following = stage_names[stage_names.index(stage) + 1]
        for inst in path_cells:
            if first_stage[inst] == following and inst in on_paths:
                first_stage[inst] = stage
        del earlier

    # CLASSES
    cause = {}
    for inst in path_cells:
        cause[inst] = cause_of(inst, cells[inst][0], first_stage[inst])
        if cause[inst] is None:
            problems.append("cell %s (%s) has no known cause" % (inst, cells[inst][0]))
    if problems:
        for problem in problems[:20]:
            print("FAIL sram repeaters: " + problem, file=sys.stderr)
        sys.exit("FAIL sram repeaters: %d problem%s, %d SRAM pins of %s untraced" %
                 (len(problems), "" if len(problems) == 1 else "s", design.untraced, arguments.def_file))

    # LOADS BELOW EACH CELL
    ends_memo = {}

    def ends_below(inst):
        if inst in ends_memo:
            return ends_memo[inst]
        ends = []
        for load, pin in loads.get(repeater_output(inst), []):
            if repeater(load):
                ends.extend(ends_below(load))
            else:
                ends.append((load, pin))
        ends_memo[inst] = ends
        return ends

    def area(inst):
        width, height = sizes[cells[inst][0]]
        return width * height

    def net_length(net):
        if net in lengths:
            return lengths[net] / units
        points = [pin_position(inst, pin, cells, sizes, pin_boxes, ports, units)
                  for inst, pin in driver.get(net, []) + loads.get(net, [])]
        return span(points)

    served_kinds = collections.defaultdict(set)
    served_banks = collections.defaultdict(set)
    for (macro, pin), (chain, _, _) in paths.items():
        for inst in chain:
            served_kinds[inst].add(pin_kind(pin))
            served_banks[inst].add(bank_of(macro))

    sharing = {}
    for inst in path_cells:
        kinds = {load_kind(load, cells[load][0] if load != "PIN" else None) for load, _ in ends_below(inst)}
        if kinds <= {"sram"}:
            sharing[inst] = "SRAM pins only"
        elif "register" in kinds:
            sharing[inst] = "shared with register loads"
        else:
            sharing[inst] = "shared with logic or ports"

    # REPORT
    out = open(arguments.report, "w")

    def table(title, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out.write("%s\n\n%s\n" % (title, rule))
        out.write("  ".join(str(word).ljust(width) for word, width in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for row in rows:
            out.write("  ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n\n")

    total_area = sum(area(inst) for inst in path_cells)
    traced_pins = len(paths)
    with_cells = sum(1 for chain, _, _ in paths.values() if chain)
    out.write("Generated by scripts/sram_repeaters.py from %s (%s, stage %s, %s)\n\n" %
              (arguments.def_file, arguments.label, arguments.name,
               "routed lengths" if routed else "net lengths as half perimeters of the pins"))
    out.write("SRAM input pins traced: %d, %d of them through at least one cell\n" % (traced_pins, with_cells))
    out.write("cells on the paths: %d, %.1f um2\n" % (len(path_cells), total_area))
    out.write("stages compared: %s\n" % ", ".join(stage_names))
    out.write("chains compared with the database: %s\n\n" %
              ("%s, every pin the same" % arguments.database_chains if arguments.database_chains else "no"))

    def class_rows(key, order):
        groups = collections.defaultdict(list)
        for inst in path_cells:
            groups[key(inst)].append(inst)
        rows = []
        for name in order + sorted(set(groups) - set(order)):
            if name not in groups:
                continue
            members = groups[name]
            out_lengths = [net_length(repeater_output(inst)) for inst in members]
            fanouts = [len(loads.get(repeater_output(inst), [])) for inst in members]
            rows.append([name, len(members), "%.1f" % sum(area(inst) for inst in members),
                         "%.0f" % median(out_lengths), "%.1f" % (sum(fanouts) / len(fanouts))])
        rows.append(["total", len(path_cells), "%.1f" % total_area, "", ""])
        return rows

    header = ["class", "cells", "area um2", "median net um", "mean fanout"]
    cause_order = [name for name, _ in CAUSES]
    table("Cells by cause", header, class_rows(lambda inst: cause[inst], cause_order))

    masters = collections.Counter((cause[inst], re.sub(r"_\d+$", "", cells[inst][0])) for inst in path_cells)
    table("Cells by cause and master", ["cause", "master", "cells"],
          [[name, master, count] for (name, master), count in sorted(masters.items(), key=lambda item: (cause_order.index(item[0][0]), item[0][1]))])

    by_stage = collections.Counter((cause[inst], first_stage[inst]) for inst in path_cells)
    causes_seen = [name for name in cause_order if any(cause[inst] == name for inst in path_cells)]
    table("Cells by cause and first stage", ["cause"] + stage_names,
          [[name] + [by_stage.get((name, stage), 0) for stage in stage_names] for name in causes_seen] +
          [["total"] + [sum(by_stage.get((name, stage), 0) for name in causes_seen) for stage in stage_names]])

    table("SRAM input paths at each stage", ["stage", "pins traced", "buffered", "cells on paths"],
          [[stage] + list(stage_counts[stage]) for stage in stage_names])

    kind_order = [kind for kind, _ in PIN_KINDS] + ["several kinds"]
    table("Cells by pin kind", header,
          class_rows(lambda inst: next(iter(served_kinds[inst])) if len(served_kinds[inst]) == 1 else "several kinds", kind_order))

    families = [("hold", ("hold repair, delay cells", "hold repair, buffers", "port delay cells for hold")),
                ("fanout", ("fanout trees of the flow", "fanout repair")),
                ("slew", ("slew and capacitance repair", "long wire repair")),
                ("setup", ("setup repair", "placement buffers")),
                ("synthesis", ("synthesis",))]
    crossed = collections.Counter()
    for inst in path_cells:
        kind = next(iter(served_kinds[inst])) if len(served_kinds[inst]) == 1 else "several kinds"
        family = next((name for name, members in families if cause[inst] in members), "other")
        crossed[(kind, family)] += 1
    family_names = [name for name, _ in families] + ["other"]
    table("Cells by pin kind and cause", ["pin kind"] + family_names,
          [[kind] + [crossed.get((kind, family), 0) for family in family_names]
           for kind in kind_order if any(crossed.get((kind, family)) for family in family_names)])

    pin_rows = []
    for kind in [kind for kind, _ in PIN_KINDS]:
        chosen = [(key, value) for key, value in paths.items() if pin_kind(key[1]) == kind]
        if not chosen:
            continue
        depths = [len(chain) for _, (chain, _, _) in chosen]
        reach = [span([pin_position(source, source_pin, cells, sizes, pin_boxes, ports, units),
                       pin_position(macro, pin, cells, sizes, pin_boxes, ports, units)])
                 for (macro, pin), (_, source, source_pin) in chosen]
        pin_nets = [design.net_of.get(key) for key, _ in chosen]
        pin_rows.append([kind, len(chosen), sum(1 for depth in depths if depth), sum(depths), max(depths),
                         "%.0f" % median(reach), "%.0f" % median([net_length(net) for net in pin_nets]),
                         "%.1f" % (sum(len(loads.get(net, [])) for net in pin_nets) / len(pin_nets))])
    table("SRAM pins by kind", ["pin kind", "pins", "buffered", "cells on paths", "deepest",
                                "median driver to pin um", "median pin net um", "mean pin net fanout"], pin_rows)

    bank_order = sorted({bank for banks in served_banks.values() for bank in banks}) + ["several banks"]
    table("Cells by bank", header,
          class_rows(lambda inst: next(iter(served_banks[inst])) if len(served_banks[inst]) == 1 else "several banks", bank_order))

    shared = collections.Counter((cause[inst], sharing[inst]) for inst in path_cells)
    share_order = ["SRAM pins only", "shared with register loads", "shared with logic or ports"]
    table("Cells by the loads below them", ["cause"] + share_order,
          [[name] + [shared.get((name, column), 0) for column in share_order] for name in causes_seen] +
          [["total"] + [sum(shared.get((name, column), 0) for name in causes_seen) for column in share_order]])

    drivers = collections.Counter()
    for (macro, pin), (chain, source, _) in paths.items():
        if chain:
            drivers[load_kind(source, cells[source][0] if source != "PIN" else None)
                    if not (source != "PIN" and cells[source][0].startswith("sg13g2_tie")) else "tie"] += 1
    table("Logical drivers of the buffered pins", ["driver", "pins"], [[name, count] for name, count in drivers.most_common()])

    worst = sorted(paths.items(), key=lambda item: -len(item[1][0]))[:10]
    table("Longest chains", ["pin", "cells", "logical driver", "causes"],
          [["%s %s" % (macro, pin), len(chain), source,
            ", ".join("%s %d" % (name, count) for name, count in collections.Counter(cause[inst] for inst in chain).most_common())]
           for (macro, pin), (chain, source, _) in worst])
    out.close()
    print("sram repeaters: %d pins traced, %d cells, %.1f um2, report %s" %
          (traced_pins, len(path_cells), total_area, arguments.report))


if __name__ == "__main__":
    main()
