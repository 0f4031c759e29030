#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

REGISTER_MASTER = re.compile(r"sg13g2_(s?df|dlh|dll)")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_")
FLIP_FLOP_PINS = ("CLK", "RESET_B", "D", "SCD", "SCE")
TREE_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SETTINGS = ("spare_mix", "spare_pitch", "spare_anchors", "spare_tie", "spare_scan_en_tap", "macro_halo", "tie_fanout",
            "place_density")
REVISION_TIES = "u_ring_registers.u_revision.g_bit*"
REPORT_LIMIT = 10


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def um(dbu_value, dbu):
    return dbu_value / dbu


# SETTINGS
def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            items.append(braced(text, index))
            index += len(items[-1]) + 2
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def braced(text, start):
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + 1:end]
    raise InputError(f"unbalanced braces in {text[start:start + 40]!r}")


def read_settings(path, arguments):
    text = open(path).read()
    values = {}
    for found in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = found.end()
        if text[start] == "{":
            values[found.group(1)] = braced(text, start)
        else:
            values[found.group(1)] = re.match(r"[^\s;]+", text[start:]).group(0)
    if arguments.mix:
        values["spare_mix"] = arguments.mix
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    pairs = tcl_list(values["spare_mix"])
    anchors = tcl_list(values["spare_anchors"])
    if len(pairs) % 2 or len(anchors) % 2:
        raise InputError("spare_mix and spare_anchors must be pairs")
    copies = arguments.anchor_copies or int(values.get("spare_anchor_copies", 1))
    tap = arguments.scan_en_tap or values["spare_scan_en_tap"]
    return {
        "mix": {pairs[index]: int(pairs[index + 1]) for index in range(0, len(pairs), 2)},
        "pitch": arguments.pitch or float(values["spare_pitch"]),
        "anchors": [(anchors[index], tcl_list(anchors[index + 1])) for index in range(0, len(anchors), 2)],
        "copies": copies,
        "tie": values["spare_tie"],
        "tap": None if tap == "none" else tap,
        "halo": float(values["macro_halo"]),
        "tie_fanout": int(values["tie_fanout"]),
        "density": float(values["place_density"]),
        "row_width": float(values["spare_row_width"]) if "spare_row_width" in values else None,
    }


# LEF
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif line.startswith("MACRO "):
                macro = {"size": None, "class": "", "inputs": [], "outputs": []}
                macros[words[1]] = macro
            elif words[0] == "END" and len(words) > 1 and macro is not None and words[1] in macros and macros[words[1]] is macro:
                macro = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and macro["size"] is None:
                    macro["size"] = size
                elif macro is None and site is not None:
                    sites[site] = size
                    site = None
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].append(pin["name"])
                pin = None
    return macros, sites


# LIBERTY
def read_liberty(path, masters):
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    if not unit:
        raise InputError(f"{path}: no leakage_power_unit")
    to_nanowatt = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(unit.group(1))
    if to_nanowatt is None:
        raise InputError(f"{path}: leakage unit {unit.group(1)} not known")
    cells = {}
    for master in masters:
        found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{(.*?)\bcell_leakage_power\s*:\s*([0-9.eE+-]+)",
                          text, re.S)
        if not found or re.search(r"\bcell\s*\(", found.group(1)):
            raise InputError(f"{path}: no leakage of {master}")
        cells[master] = float(found.group(2)) * to_nanowatt
    return cells


# DEF
def def_sections(path):
    design = {"rows": [], "components": [], "blockages": [], "nets": {}, "dbu": None, "declared": None}
    section = None
    entry = ""
    net = None
    in_head = False
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    raise InputError(f"{path}: ROW not read: {stripped}")
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), words[5]))
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                design["declared"] = int(stripped.split()[1])
            elif stripped.startswith("BLOCKAGES "):
                section = "BLOCKAGES"
            elif stripped.startswith("NETS "):
                section = "NETS"
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "COMPONENTS":
            entry += " " + stripped
            if stripped.endswith(";"):
                design["components"].append(entry)
                entry = ""
        elif section == "BLOCKAGES":
            entry += " " + stripped
            if stripped.endswith(";"):
                design["blockages"].append(entry)
                entry = ""
        elif section == "NETS":
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = words[1]
                design["nets"][net] = []
                in_head = True
                stripped = words[2] if len(words) > 2 else ""
            if in_head:
                head = re.split(r"[+;]", stripped, 1)
                design["nets"][net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                if len(head) > 1:
                    in_head = False
    if design["dbu"] is None or design["declared"] is None:
        raise InputError(f"{path}: no UNITS or COMPONENTS")
    return design


class Cell:
    __slots__ = ("raw", "name", "master", "status", "x0", "y0", "x1", "y1")

    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)


def read_components(design, macros, path):
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    unknown = set()
    for entry in design["components"]:
        head = pattern.match(entry)
        if not head:
            raise InputError(f"{path}: component not read: {entry[:80]}")
        cell = Cell()
        cell.raw, cell.master = head.group(1), head.group(2)
        cell.name = unescape(cell.raw)
        macro = macros.get(cell.master)
        if macro is None or macro["size"] is None:
            unknown.add(cell.master)
            continue
        found = place.search(entry)
        if not found:
            raise InputError(f"{path}: {cell.name} is not placed")
        cell.status = found.group(1)
        width, height = (round(size * design["dbu"]) for size in macro["size"])
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell.x0, cell.y0 = int(found.group(2)), int(found.group(3))
        cell.x1, cell.y1 = cell.x0 + width, cell.y0 + height
        cells.append(cell)
    if unknown:
        raise InputError(f"{path}: masters without a size in the LEFs: {', '.join(sorted(unknown))}")
    if len(design["components"]) != design["declared"]:
        raise InputError(f"{path}: {len(design['components'])} components read, {design['declared']} declared")
    return cells


def placement_blockages(design, path):
    rectangles = []
    for entry in design["blockages"]:
        if not re.match(r"\s*-\s*PLACEMENT\b", entry):
            continue
        for found in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            x0, y0, x1, y1 = (int(value) for value in found.groups())
            rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if "RECT" not in entry:
            raise InputError(f"{path}: placement blockage without a rectangle: {entry[:80]}")
    return rectangles


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# FLOOR
# A spot is legal when the cluster's whole block of rows lies on rows and clear of
# every obstacle. The block centre stands for the cluster.
class Floor:
    def __init__(self, rows, obstacles, row_height):
        self.row_height = row_height
        levels = defaultdict(list)
        for x0, x1, y in rows:
            levels[y].append((x0, x1))
        self.free = {}
        for y, spans in levels.items():
            spans = merge(spans)
            for box in obstacles:
                if box[1] < y + row_height and box[3] > y:
                    spans = subtract(spans, box[0], box[2])
            self.free[y] = spans

    def spots(self, width, block_rows):
        found = []
        for y in sorted(self.free):
            spans = self.free[y]
            for step in range(1, block_rows):
                spans = intersect(spans, self.free.get(y + step * self.row_height, []))
            centres = [(a + width / 2, b - width / 2) for a, b in spans if b - a >= width]
            if centres:
                found.append((y + block_rows * self.row_height / 2, centres))
        return found


def nearest(spots, x, y, box=None):
    best = None
    for centre_y, centres in spots:
        if box and not (box[1] <= centre_y <= box[3]):
            continue
        for low, high in centres:
            if box:
                low, high = max(low, box[0]), min(high, box[2])
                if low > high:
                    continue
            centre_x = min(max(x, low), high)
            distance = math.hypot(centre_x - x, centre_y - y)
            if best is None or distance < best[0]:
                best = (distance, centre_x, centre_y)
    return best


# The flow lays a cluster out in rows of at most spare_row_width. Without that setting
# the block is near square at the placement density.
def cluster_block(widths, settings, row_height, site_width, dbu):
    if settings["row_width"]:
        limit = settings["row_width"] * dbu
        rows, x, widest = 1, 0, 0
        for width in widths:
            if x > 0 and x + width > limit:
                rows, x = rows + 1, 0
            x += width
            widest = max(widest, x)
        return widest, rows
    area = sum(widths) * row_height / settings["density"]
    rows = max(1, round(math.sqrt(area) / row_height))
    return int(math.ceil(area / (rows * row_height) / site_width)) * site_width, rows


def merge(spans):
    merged = []
    for a, b in sorted(spans):
        if merged and a <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], b))
        else:
            merged.append((a, b))
    return merged


def subtract(spans, low, high):
    kept = []
    for a, b in spans:
        if high <= a or low >= b:
            kept.append((a, b))
            continue
        if a < low:
            kept.append((a, low))
        if high < b:
            kept.append((high, b))
    return kept


def intersect(first, second):
    result = []
    for a, b in first:
        for c, d in second:
            low, high = max(a, c), min(b, d)
            if low < high:
                result.append((low, high))
    return result


# GRID
class Grid:
    def __init__(self, core, pitch):
        self.core = core
        width, height = core[2] - core[0], core[3] - core[1]
        self.columns = math.ceil(width / pitch)
        self.rows = math.ceil(height / pitch)
        self.width = width / self.columns
        self.height = height / self.rows

    def box(self, column, row):
        x0 = self.core[0] + column * self.width
        y0 = self.core[1] + row * self.height
        return (x0, y0, x0 + self.width, y0 + self.height)

    def region(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.core[0]) // self.width)))
        row = min(self.rows - 1, max(0, int((y - self.core[1]) // self.height)))
        return column, row


# CLUSTER CONTENT
def cluster_content(mix, copies, macros, tie, fanout, tap):
    masters = [master for master, count in mix.items() for _ in range(count * copies)]
    inputs = sum(len(macros[master]["inputs"]) for master in masters)
    ties = math.ceil(inputs / fanout)
    return {
        "masters": masters,
        "cells": len(masters),
        "inputs": inputs,
        "ties": ties,
        "taps": [tap] if tap else [],
        "area": sum(macros[master]["size"][0] * macros[master]["size"][1] for master in masters),
        "tie_area": ties * macros[tie]["size"][0] * macros[tie]["size"][1],
        "tap_area": macros[tap]["size"][0] * macros[tap]["size"][1] if tap else 0.0,
    }


# The flow lays a cluster out as its spares, then its ties, then its tap.
def cluster_masters(content, tie):
    return content["masters"] + [tie] * content["ties"] + content["taps"]


def kind_of(name):
    return "grid" if name.startswith("grid_") else "anchor"


# PLAN
def plan_clusters(grid, floor, blocks, anchors, cells):
    clusters = []
    empty = []
    grid_spots = floor.spots(*blocks["grid"])
    for row in range(grid.rows):
        for column in range(grid.columns):
            box = grid.box(column, row)
            aim = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            spot = nearest(grid_spots, aim[0], aim[1], box)
            if spot is None:
                empty.append(f"grid_{column}_{row}")
                continue
            clusters.append({"name": f"grid_{column}_{row}", "type": "grid", "aim": aim, "centre": spot[1:], "moved": spot[0]})
    anchor_spots = floor.spots(*blocks["anchor"])
    for name, patterns in anchors:
        registers = [cell for cell in cells if REGISTER_MASTER.match(cell.master)
                     and any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)]
        if not registers:
            raise InputError(f"anchor {name}: no register matches {' '.join(patterns)}")
        aim = (sum(cell.centre()[0] for cell in registers) / len(registers),
               sum(cell.centre()[1] for cell in registers) / len(registers))
        spot = nearest(anchor_spots, aim[0], aim[1])
        if spot is None:
            raise InputError(f"anchor {name}: no legal spot in the core")
        clusters.append({"name": name, "type": f"anchor, {len(registers)} registers", "aim": aim, "centre": spot[1:], "moved": spot[0],
                         "registers": registers})
    return clusters, empty


# REACH
def reach(cells, centres):
    distances = []
    for cell in cells:
        x, y = cell.centre()
        best = min((abs(x - cx) + abs(y - cy), name) for name, (cx, cy) in centres)
        distances.append((best[0], cell, best[1]))
    if not distances:
        return None
    ordered = sorted(item[0] for item in distances)
    worst = max(distances, key=lambda item: item[0])
    return {
        "max": ordered[-1],
        "p99": ordered[max(0, math.ceil(0.99 * len(ordered)) - 1)],
        "mean": sum(ordered) / len(ordered),
        "worst": worst,
    }


def reach_line(label, figures, dbu):
    if figures is None:
        return f"{label:34s} no cells"
    _, cell, cluster = figures["worst"]
    return (f"{label:34s} {um(figures['max'], dbu):7.1f} {um(figures['p99'], dbu):7.1f} {um(figures['mean'], dbu):7.1f}"
            f"   {cell.name} ({cell.master}) to {cluster}")


# USED SPARES
def read_used(path):
    """Rows of instance, cluster and cell from an ECO's list, by instance."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(line for line in handle if line.strip() and not line.startswith("#")))
    if not rows or [word.strip() for word in rows[0]] != ["instance", "cluster", "cell"]:
        raise InputError(f"{path}: the header must be instance,cluster,cell")
    used = {}
    repeated = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not all(word.strip() for word in row):
            raise InputError(f"{path}: row {number} is not instance,cluster,cell: {','.join(row)}")
        name, cluster, cell = (word.strip() for word in row)
        if name in used:
            repeated.append(name)
        used[name] = (cluster, cell if cell.startswith("sg13g2_") else "sg13g2_" + cell)
    return used, repeated


# SPARES FOUND
def parse_spare(cell, mix, tie, tap):
    body = cell.name[len("spare_"):]
    if tap and cell.master == tap and body.endswith("_scan_en"):
        return body[:-len("_scan_en")], "tap"
    if cell.master == tie:
        found = re.fullmatch(r"(.+)_tie_(\d+)", body)
        return (found.group(1), "tie") if found else (None, None)
    if cell.master in mix:
        short = cell.master[len("sg13g2_"):]
        found = re.fullmatch(rf"(.+)_{re.escape(short)}_(\d+)", body)
        return (found.group(1), "spare") if found else (None, None)
    found = re.match(r"(grid_\d+_\d+|[a-z]+)_", body)
    return (found.group(1), "spare") if found else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--liberty", help="typical cell Liberty, for the leakage of a cluster")
    parser.add_argument("--plan", action="store_true", help="place the clusters on a DEF without spares")
    parser.add_argument("--pitch", type=float, help="um, instead of spare_pitch")
    parser.add_argument("--mix", help="masters and counts, instead of spare_mix")
    parser.add_argument("--anchor-copies", type=int, help="mixes in an anchor cluster, instead of spare_anchor_copies")
    parser.add_argument("--scan-en-tap", help="master of the scan_en taps instead of spare_scan_en_tap, or none for a layout made before them")
    parser.add_argument("--csv")
    parser.add_argument("--used-spares", help="CSV of instance,cluster,cell of the spares that an ECO uses")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spare cells: {error}")
        return 1


def run(arguments):
    settings = read_settings(arguments.settings, arguments)
    pitch = settings["pitch"]
    mix = settings["mix"]
    tie = settings["tie"]
    tap = settings["tap"]
    macros, sites = read_lef(arguments.lef)
    for master in list(mix) + [tie] + ([tap] if tap else []):
        if master not in macros:
            raise InputError(f"{master} is not in the LEFs")
    if "CoreSite" not in sites:
        raise InputError("no SITE CoreSite in the LEFs")
    design = def_sections(arguments.def_file)
    dbu = design["dbu"]
    site_width, row_height = (round(size * dbu) for size in sites["CoreSite"])
    cells = read_components(design, macros, arguments.def_file)
    nets = design["nets"]

    # OBSTACLES
    # The keep-out is the largest square placement blockage. The others fill the gaps
    # between back-to-back SRAMs.
    blockages = placement_blockages(design, arguments.def_file)
    squares = [box for box in blockages if box[2] - box[0] == box[3] - box[1]]
    if not squares:
        raise InputError("no square placement blockage, so no keep-out")
    keepout = max(squares, key=lambda box: box[2] - box[0])
    halo = round(settings["halo"] * dbu)
    srams = [cell for cell in cells if macros[cell.master]["class"].startswith("BLOCK")]
    if not srams:
        raise InputError("no SRAM in the DEF")
    sram_set = set(srams)
    halos = [(cell.x0 - halo, cell.y0 - halo, cell.x1 + halo, cell.y1 + halo) for cell in srams]
    rows = []
    for x, y, count, lines, step, _ in design["rows"]:
        if lines != 1:
            raise InputError(f"a ROW at ({x}, {y}) is {lines} rows high")
        rows.append((x, x + count * max(step, site_width), y))
    if not rows:
        raise InputError("no ROW in the DEF")
    core = (min(row[0] for row in rows), min(row[2] for row in rows),
            max(row[1] for row in rows), max(row[2] for row in rows) + row_height)

    # CELLS
    spares, ties, taps, logic, other = [], [], [], [], []
    cluster_of = {}
    unparsed = []
    for cell in cells:
        if cell in sram_set:
            continue
        if cell.name.startswith("spare_"):
            cluster, kind = parse_spare(cell, mix, tie, tap)
            if cluster is None:
                unparsed.append(cell)
                continue
            cluster_of[cell.raw] = cluster
            {"tie": ties, "tap": taps}.get(kind, spares).append(cell)
            continue
        klass = macros[cell.master]["class"]
        if FILL_MASTER.match(cell.master) or "SPACER" in klass or "ANTENNA" in klass or "WELLTAP" in klass:
            other.append(cell)
        elif klass.startswith("CORE"):
            logic.append(cell)
        else:
            raise InputError(f"{cell.name} ({cell.master}) is of class {klass}")
    registers = [cell for cell in logic if REGISTER_MASTER.match(cell.master)]

    contents = {kind: cluster_content(mix, copies, macros, tie, settings["tie_fanout"], tap)
                for kind, copies in (("grid", 1), ("anchor", settings["copies"]))}
    floor = Floor(rows, halos + blockages, row_height)
    grid = Grid(core, pitch * dbu)
    blocks = {kind: cluster_block([round(macros[master]["size"][0] * dbu) for master in cluster_masters(content, tie)],
                                  settings, row_height, site_width, dbu)
              for kind, content in contents.items()}
    planned, empty = plan_clusters(grid, floor, blocks, settings["anchors"], logic)

    failures = defaultdict(list)
    if unparsed:
        failures["names"] += [f"{cell.name} ({cell.master}) is named spare_ but fits no spare or tie name" for cell in unparsed]

    # USED SPARES
    used = set()
    if arguments.used_spares:
        if arguments.plan:
            raise InputError("--plan takes no list of used spares")
        listed, repeated = read_used(arguments.used_spares)
        failures["used"] += [f"{name} is listed more than once" for name in repeated]
        spare_by_name = {cell.name: cell for cell in spares + taps}
        tie_names = {cell.name for cell in ties}
        for name, (cluster, master) in sorted(listed.items()):
            cell = spare_by_name.get(name)
            if cell is None:
                failures["used"].append(f"{name} is listed as used but is {'a spare tie' if name in tie_names else 'not a spare cell'}")
                continue
            if cluster != cluster_of[cell.raw] or master != cell.master:
                failures["used"].append(f"{name} is listed as {master} of cluster {cluster}, but is {cell.master} of cluster {cluster_of[cell.raw]}")
            used.add(cell.raw)

    # CLUSTERS
    members = defaultdict(list)
    for cell in spares + ties + taps:
        members[cluster_of[cell.raw]].append(cell)
    spare_set = set(spares)
    if arguments.plan:
        if spares or ties or taps or unparsed:
            raise InputError(f"--plan takes a DEF without spares, and this one has {len(spares)} spares, {len(ties)} spare ties "
                             f"and {len(taps)} scan_en taps")
        clusters = planned
        holding = {master: [(cluster["name"], cluster["centre"]) for cluster in clusters] for master in mix}
        spare_points = [(cluster["centre"], contents[kind_of(cluster["name"])]["cells"]) for cluster in clusters]
    else:
        if not spares:
            raise InputError("no spare cells in the DEF (use --plan for a DEF without them)")
        clusters = []
        aims = {cluster["name"]: cluster for cluster in planned}
        for name in sorted(members):
            own = members[name]
            centre = ((min(cell.x0 for cell in own) + max(cell.x1 for cell in own)) / 2,
                      (min(cell.y0 for cell in own) + max(cell.y1 for cell in own)) / 2)
            plan = aims.get(name)
            clusters.append({"name": name, "type": plan["type"] if plan else "not planned", "aim": plan["centre"] if plan else centre,
                             "centre": centre, "moved": math.hypot(centre[0] - plan["centre"][0], centre[1] - plan["centre"][1]) if plan else 0.0,
                             "registers": plan.get("registers", []) if plan else []})
        centres = {cluster["name"]: cluster["centre"] for cluster in clusters}
        holding = {master: [(name, centres[name]) for name in centres
                            if any(cell.master == master and cell in spare_set for cell in members[name])] for master in mix}
        spare_points = [(cell.centre(), 1) for cell in spares]

    # SHARE
    logic_in = Counter(grid.region(*cell.centre()) for cell in logic)
    spares_in = Counter()
    for point, count in spare_points:
        spares_in[grid.region(*point)] += count
    shares = {}
    for row in range(grid.rows):
        for column in range(grid.columns):
            if logic_in[(column, row)]:
                shares[(column, row)] = spares_in[(column, row)] / logic_in[(column, row)]

    # REPORT
    spare_total = sum(count for _, count in spare_points)
    lines = [f"Spare cells of {arguments.def_file} (scripts/spare_cells.py{' --plan' if arguments.plan else ''}, pitch {pitch:g} um)", ""]
    lines.append(f"mix ({'--mix' if arguments.mix else arguments.settings})".ljust(30) +
                 ", ".join(f"{master[7:]} {count}" for master, count in mix.items()) +
                 f"; {settings['copies']} in an anchor cluster; scan_en tap {tap or 'none'}")
    lines.append(f"core from the rows            ({um(core[0], dbu):.2f}, {um(core[1], dbu):.2f}) to ({um(core[2], dbu):.2f}, {um(core[3], dbu):.2f}) um")
    lines.append(f"grid                          {grid.columns} x {grid.rows} regions of {um(grid.width, dbu):.2f} x {um(grid.height, dbu):.2f} um")
    lines.append(f"keep-out                      ({um(keepout[0], dbu):.2f}, {um(keepout[1], dbu):.2f}) to ({um(keepout[2], dbu):.2f}, {um(keepout[3], dbu):.2f}) um;"
                 f" {len(srams)} SRAMs with a {settings['halo']:g} um halo; {len(blockages)} placement blockages")
    for kind, content in contents.items():
        width, block_rows = blocks[kind]
        lines.append(f"{kind + ' cluster':30s}{content['cells']} cells, {content['inputs']} input pins, {content['ties']} ties, "
                     f"{len(content['taps'])} scan_en tap;"
                     f" block {block_rows} rows x {um(width, dbu):.2f} um")
    lines.append(f"logic cells                   {len(logic)}, of them registers {len(registers)}; fill and diodes apart {len(other)}")
    lines.append("")
    grid_clusters = [cluster for cluster in clusters if cluster["name"].startswith("grid_")]
    anchor_clusters = [cluster for cluster in clusters if not cluster["name"].startswith("grid_")]
    if arguments.plan:
        lines.append(f"clusters planned              {len(clusters)}: {len(grid_clusters)} grid, {len(anchor_clusters)} anchor")
        tie_total = sum(contents[kind_of(cluster["name"])]["ties"] for cluster in clusters)
        lines.append(f"spare cells                   {spare_total}, ties apart {tie_total}, scan_en taps apart "
                     f"{sum(len(contents[kind_of(cluster['name'])]['taps']) for cluster in clusters)}")
    else:
        lines.append(f"clusters found                {len(clusters)}: {len(grid_clusters)} grid, {len(anchor_clusters)} other")
        lines.append(f"spare cells                   {len(spares)}, ties apart {len(ties)}, scan_en taps apart {len(taps)}")
        by_kind = Counter(cell.master for cell in spares)
        lines.append("by kind                       " + ", ".join(f"{master[7:]} {by_kind[master]}" for master in sorted(by_kind)))
        if arguments.used_spares:
            lines.append(f"used by the ECO               {len(used)} in {len({cluster_of[raw] for raw in used})} clusters ({arguments.used_spares})")
    moved = [cluster for cluster in grid_clusters if cluster["moved"] > row_height]
    lines.append(f"grid regions without a spot   {len(empty)}{': ' + ' '.join(empty) if empty else ''}")
    farthest = sorted(moved, key=lambda cluster: -cluster["moved"])[:5]
    lines.append(f"{'grid clusters off their aim' if arguments.plan else 'grid clusters off the plan':30s}{len(moved)} by more than a row" +
                 (", farthest " + ", ".join(f"{cluster['name']} {um(cluster['moved'], dbu):.1f} um" for cluster in farthest) if moved else ""))
    for cluster in anchor_clusters:
        lines.append(f"{cluster['name'] + ' cluster':30s}({um(cluster['centre'][0], dbu):.2f}, {um(cluster['centre'][1], dbu):.2f}) um, "
                     f"{cluster['type']}, {um(cluster['moved'], dbu):.1f} um from {'the group mean' if arguments.plan else 'the plan'}")
        if cluster["registers"]:
            spread = [abs(cell.centre()[0] - cluster["centre"][0]) + abs(cell.centre()[1] - cluster["centre"][1]) for cell in cluster["registers"]]
            lines.append(f"{'':30s}its registers at most {um(max(spread), dbu):.1f} um away, {um(sum(spread) / len(spread), dbu):.1f} um on average")
    lines.append("")

    lines.append(f"reach, Manhattan um            {'max':>7s} {'p99':>7s} {'mean':>7s}   worst cell")
    kinds = {}
    for master in mix:
        kinds.setdefault(tuple(name for name, _ in holding[master]), []).append(master)
    for masters in kinds.values():
        centres = holding[masters[0]]
        label = "every kind" if len(kinds) == 1 else " ".join(master[7:] for master in masters)
        if not centres:
            lines.append(f"{label:34s} no cluster holds it")
            failures["mix"].append(f"no cluster holds {', '.join(masters)}")
            continue
        lines.append(reach_line(label + ", logic", reach(logic, centres), dbu))
        lines.append(reach_line(label + ", registers", reach(registers, centres), dbu))
    lines.append("")

    lines.append(f"share of spares over logic by region ({'planned' if arguments.plan else 'placed'} spares without ties), north row first:")
    for row in reversed(range(grid.rows)):
        text = f"  row {row}"
        for column in range(grid.columns):
            share = shares.get((column, row))
            text += f"  {logic_in[(column, row)]:5d}/{spares_in[(column, row)]:<3d}" + (f"{100 * share:5.1f}%" if share is not None else "    - ")
        lines.append(text)
    lowest = min(shares, key=lambda key: (shares[key], key)) if shares else None
    lines.append(f"overall share                 {100 * spare_total / max(1, len(logic)):.2f}% ({spare_total} over {len(logic)})")
    if lowest:
        lines.append(f"lowest share                  {100 * shares[lowest]:.2f}% in region {lowest[0]}_{lowest[1]} "
                     f"({spares_in[lowest]} over {logic_in[lowest]} logic cells)")
    empty_logic = [f"{column}_{row}" for row in range(grid.rows) for column in range(grid.columns) if not logic_in[(column, row)]]
    if empty_logic:
        lines.append(f"regions without logic         {' '.join(empty_logic)}")
    lines.append("")

    # COST
    cluster_count = len(clusters)
    kinds_counted = Counter(kind_of(cluster["name"]) for cluster in clusters)
    spare_area = sum(kinds_counted[kind] * content["area"] for kind, content in contents.items())
    tie_area = sum(kinds_counted[kind] * content["tie_area"] for kind, content in contents.items())
    tie_total = sum(kinds_counted[kind] * content["ties"] for kind, content in contents.items())
    tap_area = sum(kinds_counted[kind] * content["tap_area"] for kind, content in contents.items())
    tap_total = sum(kinds_counted[kind] * len(content["taps"]) for kind, content in contents.items())
    pins_tied = sum(kinds_counted[kind] * content["inputs"] for kind, content in contents.items())
    if not arguments.plan:
        spare_area = sum(macros[cell.master]["size"][0] * macros[cell.master]["size"][1] for cell in spares)
        tie_area = sum(macros[cell.master]["size"][0] * macros[cell.master]["size"][1] for cell in ties)
        tap_area = sum(macros[cell.master]["size"][0] * macros[cell.master]["size"][1] for cell in taps)
        tie_total = len(ties)
        tap_total = len(taps)
        pins_tied = sum(len(macros[cell.master]["inputs"]) for cell in spares)
        if arguments.used_spares:
            spare_names = {cell.raw for cell in spares}
            pins_tied = sum(1 for cell in ties for inst, _ in nets.get(f"{cell.raw}_net", []) if inst in spare_names)
    logic_area = sum(macros[cell.master]["size"][0] * macros[cell.master]["size"][1] for cell in logic)
    design_ties = sum(1 for cell in logic if cell.master in ("sg13g2_tiehi", "sg13g2_tielo"))
    lines.append(f"area                          {spare_area:.1f} um2 of spares, {tie_area:.1f} um2 of ties and {tap_area:.1f} um2 of "
                 f"scan_en taps, {100 * (spare_area + tie_area + tap_area) / logic_area:.2f}% of the logic's {logic_area:.1f} um2")
    if arguments.liberty:
        leakage = read_liberty(arguments.liberty, list(mix) + [tie] + ([tap] if tap else []))
        if arguments.plan:
            total = sum(kinds_counted[kind] * sum(leakage[master] for master in cluster_masters(content, tie))
                        for kind, content in contents.items())
        else:
            total = sum(leakage[cell.master] for cell in spares + ties + taps)
        per_grid = sum(leakage[master] for master in cluster_masters(contents["grid"], tie))
        lines.append(f"leakage, typical Liberty      {total / 1000:.3f} uW; {per_grid:.2f} nW a grid cluster")
    lines.append(f"standard cells with spares    {len(logic) + spare_total + tie_total + tap_total} "
                 f"(logic {len(logic)}, spares {spare_total}, ties {tie_total}, scan_en taps {tap_total})")
    lines.append(f"tie cells with spare ties     {design_ties + tie_total} (design {design_ties})")
    lines.append(f"spare input pins on ties      {pins_tied}")
    lines.append("")

    if arguments.plan:
        lines.append("rule checks: not run with --plan")
    else:
        expected = {name: Counter(contents[kind_of(name)]["masters"]) for name in members}
        check_rules(failures, spares, ties, taps, cluster_of, members, nets, macros, expected, settings, keepout, blockages, srams, halo,
                    used if arguments.used_spares else None)
        if tap:
            check_taps(failures, taps, cells, cluster_of, members, nets, macros, used if arguments.used_spares else None)
        check_revision(failures, cells, dbu)
        for cluster in planned:
            if cluster["name"] not in members:
                failures["clusters"].append(f"no cluster {cluster['name']}, planned at ({um(cluster['centre'][0], dbu):.2f}, {um(cluster['centre'][1], dbu):.2f}) um")
        for name in sorted(set(members) - {cluster["name"] for cluster in planned}):
            failures["clusters"].append(f"cluster {name} is not in the plan")
        checks = ("names", "placement", "fixed", "inputs", "outputs", "ties", "flip-flops", "taps", "mix", "clusters", "revision")
        for check in checks + (("used",) if arguments.used_spares else ()):
            items = failures.get(check, [])
            if check == "taps" and not tap:
                lines.append(f"{'taps check':30s}none expected (--scan-en-tap none)")
                continue
            lines.append(f"{check + ' check':30s}{'PASS' if not items else f'FAIL, {len(items)}'}")
        lines.append("")
        if arguments.used_spares:
            lines += used_lines(members, used, mix)
            lines += [f"scan_en taps used             {sum(1 for cell in taps if cell.raw in used)} of {len(taps)}", ""]
        for check, items in failures.items():
            for item in items[:REPORT_LIMIT]:
                lines.append(f"FAIL spare {check}: {item}")
            if len(items) > REPORT_LIMIT:
                lines.append(f"FAIL spare {check}: and {len(items) - REPORT_LIMIT} more")

    if arguments.csv:
        write_csv(arguments, clusters, grid, logic_in, spares_in, members, contents, dbu)

    failed = sum(len(items) for items in failures.values())
    if failed:
        lines.append(f"FAIL spare cells: {failed} rule failures")
    elif arguments.plan:
        lines.append(f"PLAN spare cells: {cluster_count} clusters, {spare_total} spares, {tie_total} ties, {tap_total} scan_en taps")
    else:
        lines.append(f"PASS spare cells: {cluster_count} clusters, {len(spares)} spares, {len(ties)} ties, {len(taps)} scan_en taps")
    print("\n".join(lines))
    return 1 if failed else 0


# RULE CHECKS
def check_rules(failures, spares, ties, taps, cluster_of, members, nets, macros, expected, settings, keepout, blockages, srams, halo, used):
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    spare_names = {cell.raw for cell in spares}

    for cell in spares + ties + taps:
        box = (cell.x0, cell.y0, cell.x1, cell.y1)
        if overlaps(box, keepout):
            failures["placement"].append(f"{cell.name} lies in the keep-out")
        for sram in srams:
            if overlaps(box, (sram.x0, sram.y0, sram.x1, sram.y1)):
                failures["placement"].append(f"{cell.name} lies on {sram.name}")
            elif overlaps(box, (sram.x0 - halo, sram.y0 - halo, sram.x1 + halo, sram.y1 + halo)):
                failures["placement"].append(f"{cell.name} lies in the halo of {sram.name}")
        for blockage in blockages:
            if blockage != keepout and overlaps(box, blockage):
                failures["placement"].append(f"{cell.name} lies in a placement blockage")
        if cell.status != "FIXED":
            failures["fixed"].append(f"{cell.name} is {cell.status}, not FIXED")

    # TIE NETS
    tie_net_cluster = {}
    for cell in ties:
        outputs = macros[cell.master]["outputs"]
        net = pin_net.get((cell.raw, outputs[0])) if outputs else None
        if net is None:
            failures["ties"].append(f"{cell.name} drives no net")
            continue
        if net != f"{cell.raw}_net":
            failures["ties"].append(f"{cell.name} drives {unescape(net)}, not {cell.name}_net")
        tie_net_cluster[net] = cluster_of[cell.raw]
        loads = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != (cell.raw, outputs[0])]
        if len(loads) > settings["tie_fanout"]:
            failures["ties"].append(f"{unescape(net)} has {len(loads)} loads, over {settings['tie_fanout']}")
        for inst, pin in loads:
            if inst not in spare_names:
                failures["ties"].append(f"{unescape(net)} holds {unescape(inst) if inst != 'PIN' else 'port ' + pin}/{pin}, which is not a spare")
            elif used and inst in used:
                continue
            elif cluster_of[inst] != cluster_of[cell.raw]:
                failures["ties"].append(f"{unescape(net)} holds {unescape(inst)}/{pin} of cluster {cluster_of[inst]}")

    # PINS
    # A spare that an ECO lists is judged only on its place. Any other spare off its ties
    # fails each rule it breaks, and once more with a list for being left off it.
    for cell in spares:
        macro = macros[cell.master]
        flip_flop = REGISTER_MASTER.match(cell.master) is not None
        off_ties = []
        for pin in macro["inputs"]:
            net = pin_net.get((cell.raw, pin))
            if net is None:
                problem = "is not connected"
            elif net not in tie_net_cluster:
                problem = f"is on {unescape(net)}, not a spare tie net"
            elif tie_net_cluster[net] != cluster_of[cell.raw]:
                problem = f"is on the tie net of cluster {tie_net_cluster[net]}"
            else:
                continue
            off_ties.append(f"{pin} {problem}")
            if used is not None and cell.raw in used:
                continue
            if flip_flop:
                failures["flip-flops"].append(f"{cell.name} {pin} {problem}, so it is not tied")
            else:
                failures["inputs"].append(f"{cell.name}/{pin} {problem}")
        if flip_flop:
            missing = [pin for pin in FLIP_FLOP_PINS if pin not in macro["inputs"]]
            if missing:
                failures["flip-flops"].append(f"{cell.name} ({cell.master}) has no pin {', '.join(missing)}")
        for pin in macro["outputs"]:
            net = pin_net.get((cell.raw, pin))
            if net is not None and len(nets[net]) > 1:
                off_ties.append(f"{pin} drives {unescape(net)}")
                if used is None or cell.raw not in used:
                    failures["outputs"].append(f"{cell.name}/{pin} drives {unescape(net)} with {len(nets[net]) - 1} other pins")
        if used is None:
            continue
        if cell.raw in used and not off_ties:
            failures["used"].append(f"{cell.name} is listed as used, but its inputs are on its ties and its output is open")
        elif cell.raw not in used and off_ties:
            failures["used"].append(f"{cell.name} is off its ties ({off_ties[0]}) and not in the list of used spares")

    # MIX
    spare_set = set(spares)
    for name, cells in sorted(members.items()):
        found = Counter(cell.master for cell in cells if cell in spare_set)
        mix = expected[name]
        if found != mix:
            differences = [f"{master[7:]} {found[master]} for {mix[master]}"
                           for master in sorted(set(found) | set(mix)) if found[master] != mix[master]]
            failures["mix"].append(f"cluster {name}: {', '.join(differences)}")


# SCAN ENABLE TAPS
# The tree is the net of the port scan_en and every net below it through buffers and
# inverters, each with its count of inversions.
def scan_en_tree(cells, nets, macros, pin_net, taps):
    port = [net for net, pins in nets.items() if ("PIN", "scan_en") in pins]
    if len(port) != 1:
        raise InputError(f"{len(port)} nets on the port scan_en, so no scan_en tree")
    masters = {cell.raw: cell.master for cell in cells}
    tap_names = {cell.raw for cell in taps}
    inverted = {port[0]: False}
    pending = [port[0]]
    while pending:
        net = pending.pop()
        for inst, pin in nets[net]:
            master = masters.get(inst, "")
            if inst in tap_names or not TREE_MASTER.match(master) or pin not in macros[master]["inputs"]:
                continue
            for output in macros[master]["outputs"]:
                following = pin_net.get((inst, output))
                if following is not None and following not in inverted:
                    inverted[following] = inverted[net] != master.startswith("sg13g2_inv_")
                    pending.append(following)
    return inverted


def check_taps(failures, taps, cells, cluster_of, members, nets, macros, used):
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    tree = scan_en_tree(cells, nets, macros, pin_net, taps)
    clusters_with_tap = {cluster_of[cell.raw] for cell in taps}
    for name in sorted(members):
        if name not in clusters_with_tap:
            failures["taps"].append(f"cluster {name} has no scan_en tap")
    for cell in taps:
        macro = macros[cell.master]
        for pin in macro["inputs"]:
            net = pin_net.get((cell.raw, pin))
            if net is None:
                failures["taps"].append(f"{cell.name}/{pin} is not connected, so it is not on the scan_en tree")
            elif net not in tree:
                failures["taps"].append(f"{cell.name}/{pin} is on {unescape(net)}, not on the scan_en tree")
            elif tree[net]:
                failures["taps"].append(f"{cell.name}/{pin} is on {unescape(net)}, which the scan_en tree reaches through an odd count of inverters")
        driven = [(pin, pin_net[(cell.raw, pin)]) for pin in macro["outputs"]
                  if (cell.raw, pin) in pin_net and len(nets[pin_net[(cell.raw, pin)]]) > 1]
        listed = used is not None and cell.raw in used
        for pin, net in driven:
            if not listed:
                failures["taps"].append(f"{cell.name}/{pin} drives {unescape(net)} with {len(nets[net]) - 1} other pins, "
                                        "and the tap is not listed as used")
        if listed and not driven:
            failures["used"].append(f"{cell.name} is listed as used, but its output is open")


# USED AND LEFT
def used_lines(members, used, mix):
    masters = list(mix)
    width = max(len(name) for name in members) + 2
    header = "".join(f"{master[7:]:>11s}" for master in masters)
    lines = ["spares used by cluster and kind", f"  {'cluster':{width}s}{header}"]
    for name, cells in sorted(members.items()):
        taken = Counter(cell.master for cell in cells if cell.raw in used)
        if taken:
            lines.append(f"  {name:{width}s}" + "".join(f"{taken[master] or '':>11}" for master in masters))
    total = Counter(cell.master for cells in members.values() for cell in cells if cell.raw in used)
    lines.append(f"  {'all':{width}s}" + "".join(f"{total[master]:>11d}" for master in masters))
    lines += ["", "spares left by cluster and kind", f"  {'cluster':{width}s}{header}"]
    left_total = Counter()
    whole = []
    for name, cells in sorted(members.items()):
        left = Counter(cell.master for cell in cells if cell.raw not in used and cell.master in mix)
        left_total += left
        if any(cell.raw in used for cell in cells):
            lines.append(f"  {name:{width}s}" + "".join(f"{left[master]:>11d}" for master in masters))
        else:
            whole.append(name)
    lines.append(f"  {'all':{width}s}" + "".join(f"{left_total[master]:>11d}" for master in masters))
    if whole:
        lines.append(f"  {len(whole)} clusters with none used keep their whole mix")
    lines.append("")
    return lines


# REVISION TIES
def check_revision(failures, cells, dbu):
    pairs = defaultdict(dict)
    for cell in cells:
        for side in ("u_high", "u_low"):
            if cell.name.endswith("." + side) and fnmatch.fnmatchcase(cell.name[:-len(side) - 1], REVISION_TIES):
                pairs[cell.name[:-len(side) - 1]][side] = cell
    if not pairs:
        failures["revision"].append(f"no revision tie pair {REVISION_TIES}.u_high and .u_low")
    for bit, cells_of in sorted(pairs.items()):
        if set(cells_of) != {"u_high", "u_low"}:
            failures["revision"].append(f"{bit} has only {' '.join(cells_of)}")
            continue
        high, low = cells_of["u_high"], cells_of["u_low"]
        for cell in (high, low):
            if cell.status != "FIXED":
                failures["revision"].append(f"{cell.name} is {cell.status}, not FIXED")
        if high.y0 != low.y0 or not (high.x1 == low.x0 or low.x1 == high.x0):
            failures["revision"].append(f"{bit}: u_high at ({um(high.x0, dbu):.2f}, {um(high.y0, dbu):.2f}) um and u_low at "
                                        f"({um(low.x0, dbu):.2f}, {um(low.y0, dbu):.2f}) um do not abut in one row")


def write_csv(arguments, clusters, grid, logic_in, spares_in, members, contents, dbu):
    with open(arguments.csv, "w", newline="") as handle:
        handle.write(f"# written by scripts/spare_cells.py{' --plan' if arguments.plan else ''} from {arguments.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(["cluster", "type", "aim_x_um", "aim_y_um", "x_um", "y_um", "from_aim_um", "spare_cells", "tie_cells",
                         "region", "region_logic_cells", "region_spare_cells", "region_share_pct", "scan_en_taps"])
        for cluster in clusters:
            region = grid.region(*cluster["centre"])
            logic = logic_in[region]
            if arguments.plan:
                spare_count = contents[kind_of(cluster["name"])]["cells"]
                tie_count = contents[kind_of(cluster["name"])]["ties"]
                tap_count = len(contents[kind_of(cluster["name"])]["taps"])
            else:
                tie_count = sum(1 for cell in members[cluster["name"]] if "_tie_" in cell.name)
                tap_count = sum(1 for cell in members[cluster["name"]] if cell.name.endswith("_scan_en"))
                spare_count = len(members[cluster["name"]]) - tie_count - tap_count
            writer.writerow([cluster["name"], cluster["type"].split(",")[0],
                             f"{um(cluster['aim'][0], dbu):.2f}", f"{um(cluster['aim'][1], dbu):.2f}",
                             f"{um(cluster['centre'][0], dbu):.2f}", f"{um(cluster['centre'][1], dbu):.2f}",
                             f"{um(cluster['moved'], dbu):.2f}", spare_count, tie_count, f"{region[0]}_{region[1]}", logic,
                             spares_in[region], f"{100 * spares_in[region] / logic:.2f}" if logic else "", tap_count])


if __name__ == "__main__":
    sys.exit(main())
