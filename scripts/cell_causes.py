"""Causes of the inserted cells of a placed or routed DEF.

Every cell that a layout step inserted (repair, hold and clock-tree buffers) is traced
back through other inserted cells to the net of the design that it serves, its root.
Repair buffers are counted by the class of their root net (scan enable, each reset, the
BIST bits, the SRAM pins, constant nets, other logic), together with the loads of that
net and the fewest buffers that the fanout limit of 8 needs for them. Hold buffers are
counted by the groups of the register or port that starts their chain and of the
registers or pins that end it. Clock-tree buffers are counted by the clock root and by
clock gate. The count fails on a cell whose class or root it cannot find.

Usage: cell_causes.py DEF REPORT --lef LEF... [--sections repair,hold,clock]
"""
import argparse
import collections
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_count import classify, components, connections  # noqa: E402

FANOUT_LIMIT = 8
INSERTED = {"repair", "hold", "clock_tree"}
GROUP_ROOTS = {f"u_core_clock_mux{group}.u_mux": f"group {group}" for group in range(4)}
GROUP_ROOTS["u_ring_clock_mux.u_mux"] = "ring"


def pin_directions(lefs):
    directions = {}
    for path in lefs:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def port_directions(def_file):
    ports = {}
    inside = False
    name = None
    for line in open(def_file):
        if line.startswith("PINS"):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
        if match:
            name = match.group(1)
        match = re.search(r"\+ DIRECTION (\S+)", line)
        if match and name:
            ports[name] = match.group(1)
    return ports


def bus_name(name):
    name = name.lstrip("\\").replace("\\", "")
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = components(arguments.def_file)
    masters = dict(cells)
    kinds = {name: classify(name, master) for name, master in cells}
    directions = pin_directions(arguments.lef)
    ports = port_directions(arguments.def_file)
    nets = connections(arguments.def_file)

    driver = {}          # net -> (inst or PIN, pin)
    input_net = {}       # inserted buffer -> net on its input
    output_net = {}      # inst -> net on its output
    clock_net = {}       # register or clock gate -> net on its clock input
    fanin = collections.defaultdict(list)   # logic cell -> nets on its inputs
    problems = []
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = directions.get((masters.get(inst, ""), pin))
            if direction is None:
                problems.append(f"no direction for {masters.get(inst)} pin {pin} ({inst})")
                continue
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                output_net[inst] = net
            elif direction == "INPUT":
                if kinds.get(inst) in INSERTED and pin == "A":
                    input_net[inst] = net
                if kinds.get(inst) in ("logic", "tie") or kinds.get(inst) in INSERTED:
                    fanin[inst].append(net)
                if pin == "CLK" and kinds.get(inst) in ("register", "clock_cell"):
                    clock_net[inst] = net

    def root_of(inst):
        """The first driver, going up through inserted cells, that the design had."""
        depth = 0
        while kinds.get(inst) in INSERTED:
            net = input_net.get(inst)
            if net is None or net not in driver:
                return None, None
            inst, _ = driver[net]
            depth += 1
            if depth > 200:
                return None, None
        return inst, output_net.get(inst) if inst != "PIN" else None

    def root_net(inst):
        net = input_net.get(inst)
        while net is not None:
            source, _ = driver.get(net, (None, None))
            if source is None or kinds.get(source) not in INSERTED:
                return net, source
            net = input_net.get(source)
        return None, None

    # Register groups by clock root: up the clock net through buffers and gates.
    group_memo = {}

    def group_of(inst):
        if inst in group_memo:
            return group_memo[inst]
        result = "no clock"
        net = clock_net.get(inst)
        for _ in range(100):
            if net is None:
                break
            source, pin = driver.get(net, (None, None))
            if source is None:
                break
            if source == "PIN":
                result = f"port {pin}"
                break
            if source in GROUP_ROOTS:
                result = GROUP_ROOTS[source]
                break
            net = input_net.get(source) if kinds.get(source) in INSERTED else clock_net.get(source)
        group_memo[inst] = result
        return result

    def load_pins(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and directions.get((masters.get(inst, ""), pin)) == "INPUT"]

    def tree_loads(net, budget=100000):
        """Loads of the design below a net, through inserted buffers."""
        loads = []
        front = [net]
        while front and budget > 0:
            following = []
            for current in front:
                for inst, pin in load_pins(current):
                    budget -= 1
                    if kinds.get(inst) in INSERTED and inst in output_net:
                        following.append(output_net[inst])
                    else:
                        loads.append((inst, pin))
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and ports.get(pin) == "OUTPUT":
                        loads.append(("PIN", pin))
            front = following
        return loads

    # REPAIR BUFFERS BY ROOT NET
    repair_by_root = collections.Counter()
    root_source = {}
    for name, _ in cells:
        if kinds[name] != "repair":
            continue
        net, source = root_net(name)
        if net is None:
            problems.append(f"repair buffer {name} has no root")
            continue
        repair_by_root[net] += 1
        root_source[net] = source

    def net_class(net, source):
        plain = net.lstrip("\\").replace("\\", "")
        if source == "PIN":
            port = driver[net][1]
            if port in ("scan_en", "test_mode", "mbist_en", "core_rst_n", "ring_rst_n"):
                return f"port {port}"
            if port.startswith("scan_in") or port.startswith("scan_"):
                return "scan ports"
            return "other input ports"
        if source and kinds.get(source) == "tie":
            return "constant nets"
        master = masters.get(source, "")
        if master.startswith("RM_IHPSG13"):
            return "SRAM outputs"
        loads = tree_loads(net)
        load_masters = [masters.get(inst, "") for inst, _ in loads]
        if re.search(r"reset_sync|reset_n|rst_n", plain) or (
                loads and sum(pin == "RESET_B" for _, pin in loads) > 0.8 * len(loads)):
            return "resets"
        if re.search(r"mbist", plain) or (source and "mbist" in source):
            return "BIST"
        if loads and sum(m.startswith("RM_IHPSG13") for m in load_masters) > 0.5 * len(loads):
            return "SRAM inputs"
        if any(inst == "PIN" for inst, _ in loads):
            return "output ports"
        return "logic"

    classes = collections.defaultdict(lambda: [0, 0, 0, 0])   # buffers, nets, loads, fewest
    big_nets = []
    for net, count in repair_by_root.items():
        source = root_source[net]
        kind = net_class(net, source)
        loads = len(tree_loads(net))
        fewest = max(0, math.ceil((loads - FANOUT_LIMIT) / (FANOUT_LIMIT - 1))) if loads > FANOUT_LIMIT else 0
        entry = classes[kind]
        entry[0] += count
        entry[1] += 1
        entry[2] += loads
        entry[3] += fewest
        big_nets.append((count, net, kind, loads, fewest, source))

    lines = [f"Causes of the inserted cells of {arguments.def_file}", ""]
    total_repair = sum(repair_by_root.values())
    lines.append(f"Repair buffers by the class of the net they serve ({total_repair} in all)")
    lines.append("")
    lines.append(f"{'class of root net':28s} {'buffers':>8s} {'nets':>6s} {'loads':>7s} {'fewest':>7s}")
    for kind, (count, net_count, loads, fewest) in sorted(classes.items(), key=lambda item: -item[1][0]):
        lines.append(f"{kind:28s} {count:8d} {net_count:6d} {loads:7d} {fewest:7d}")
    lines.append("")
    lines.append("'fewest' is the number of buffers that the fanout limit of 8 alone needs for the loads.")
    lines.append("")
    lines.append("Nets with the most repair buffers")
    lines.append("")
    lines.append(f"{'buffers':>8s} {'loads':>6s} {'fewest':>7s}  class / net")
    for count, net, kind, loads, fewest, source in sorted(big_nets, reverse=True)[:40]:
        lines.append(f"{count:8d} {loads:6d} {fewest:7d}  {kind} / {net.replace(chr(92), '')}")

    # A chain that starts at a gate takes the groups of the registers in that gate's fan-in.
    def cone_start(inst, depth=8):
        groups = set()
        seen = {inst}
        front = [inst]
        for _ in range(depth):
            following = []
            for current in front:
                for net in fanin.get(current, []):
                    source, pin = driver.get(net, (None, None))
                    if source is None or source in seen:
                        continue
                    seen.add(source)
                    if source == "PIN":
                        groups.add("input ports")
                    elif masters.get(source, "").startswith("RM_IHPSG13"):
                        groups.add("SRAM")
                    elif kinds.get(source) == "register":
                        groups.add(group_of(source))
                    elif kinds.get(source) == "tie":
                        continue
                    else:
                        following.append(source)
            front = following
            if not front:
                break
        if front:
            groups.add("deep logic")
        return "logic of " + " + ".join(sorted(groups)) if groups else "logic"

    # HOLD BUFFERS BY START AND END GROUP
    hold_pairs = collections.Counter()
    hold_causes = collections.Counter()
    hold_endpins = collections.Counter()
    for name, _ in cells:
        if kinds[name] != "hold":
            continue
        net, source = root_net(name)
        if net is None:
            problems.append(f"hold buffer {name} has no root")
            continue
        if source == "PIN":
            start = f"port {bus_name(driver[net][1])}" if driver[net][1] in ("scan_en", "test_mode") else "input ports"
        elif masters.get(source, "").startswith("RM_IHPSG13"):
            start = "SRAM"
        elif kinds.get(source) == "register":
            start = group_of(source)
        else:
            start = cone_start(source)
        ends = set()
        pins = set()
        front = tree_loads(output_net.get(name, ""), budget=2000)
        seen = set()
        for level in range(8):
            following = []
            for inst, pin in front:
                if inst == "PIN":
                    ends.add("output ports")
                elif masters.get(inst, "").startswith("RM_IHPSG13"):
                    ends.add("SRAM")
                    pins.add("SRAM")
                elif kinds.get(inst) == "register":
                    ends.add(group_of(inst))
                    pins.add({"SCD": "scan in", "SCE": "scan enable", "RESET_B": "reset"}.get(pin, "data") if level == 0 else "data through logic")
                elif kinds.get(inst) == "clock_cell":
                    ends.add(group_of(inst))
                    pins.add("clock gate")
                elif inst not in seen and inst in output_net:
                    seen.add(inst)
                    following.extend(tree_loads(output_net[inst], budget=200))
            front = following
            if not front:
                break
        if front:
            ends.add("deep logic")
        starts = set(start.replace("logic of ", "").split(" + "))
        start_groups = {group for group in starts if group.startswith("group") or group == "ring"}
        end_groups = {group for group in ends if group.startswith("group") or group == "ring"}
        if "SRAM" in ends:
            cause = "into SRAM pins"
        elif start_groups and end_groups and (start_groups - end_groups or end_groups - start_groups or len(end_groups) > 1):
            cause = "between scan groups"
        elif start_groups and end_groups:
            cause = "within one group"
        elif "input ports" in starts:
            cause = "from input ports"
        else:
            cause = "other"
        hold_causes[cause] += 1
        if cause == "between scan groups" and len(start_groups) == 1 and len(end_groups) == 1:
            hold_pairs[(next(iter(start_groups)), next(iter(end_groups)))] += 1
        elif cause == "between scan groups":
            hold_pairs[("several", "several")] += 1
        hold_endpins[" + ".join(sorted(pins)) if pins else "none"] += 1
    lines.append("")
    lines.append(f"Hold buffers by cause ({sum(hold_causes.values())} in all)")
    lines.append("")
    for cause, count in sorted(hold_causes.items(), key=lambda item: -item[1]):
        lines.append(f"{cause:40s} {count:8d}")
    lines.append("")
    lines.append("Hold buffers between scan groups, by the group of the start and of the end register")
    lines.append("")
    lines.append(f"{'start':12s} {'end':12s} {'buffers':>8s}")
    for (start, end), count in sorted(hold_pairs.items(), key=lambda item: -item[1]):
        lines.append(f"{start:12s} {end:12s} {count:8d}")
    lines.append("")
    lines.append("Hold buffers by the end pin")
    lines.append("")
    for pins, count in sorted(hold_endpins.items(), key=lambda item: -item[1]):
        lines.append(f"{pins:40s} {count:8d}")

    # CLOCK TREE BUFFERS BY ROOT
    clock_by_root = collections.Counter()
    for name, _ in cells:
        if kinds[name] != "clock_tree":
            continue
        source, _ = root_of(name)
        if source is None:
            problems.append(f"clock buffer {name} has no root")
            continue
        if source == "PIN":
            net, _ = root_net(name)
            clock_by_root[f"port {driver[net][1]}"] += 1
        elif source in GROUP_ROOTS:
            clock_by_root[f"{GROUP_ROOTS[source]} root, free registers"] += 1
        elif kinds.get(source) == "clock_cell":
            clock_by_root[f"{group_of(source)}, behind clock gates"] += 1
        else:
            clock_by_root[f"other: {masters.get(source)}"] += 1
    gates = collections.Counter()
    for name, _ in cells:
        if masters[name].startswith("sg13g2_slgcp"):
            gates[group_of(name)] += 1
    lines.append("")
    lines.append(f"Clock-tree buffers by root ({sum(clock_by_root.values())} in all)")
    lines.append("")
    for root, count in sorted(clock_by_root.items()):
        lines.append(f"{root:44s} {count:8d}")
    lines.append("")
    lines.append("Clock gates by group: " + ", ".join(f"{group} {count}" for group, count in sorted(gates.items())))

    if problems:
        lines.append("")
        lines.extend(f"problem: {entry}" for entry in problems[:30])
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(f"FAIL cell causes: {len(problems)} cells or pins left untraced")


if __name__ == "__main__":
    main()
