import argparse
import re
import sys

FAULTS = ("keepout", "halo", "sram", "placed", "signal_input", "scan_en", "output", "tie_overload",
          "tie_foreign", "flop_reset", "mix", "missing_cluster", "revision", "name", "tap_tied", "tap_missing", "tap_output",
          "tap_inverted")
CELL = "spare_ring_inv_1_0"
GATE = "spare_ring_nand2_1_0"
FLOP = "spare_ring_sdfrbpq_1_0"
TAP = "spare_ring_scan_en"
SRAM = "u_current_bank2.u_macro"


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def component(text, instance):
    start, end = section(text, "COMPONENTS")
    found = re.compile(rf"^ *- {re.escape(instance)} \S+ .*$", re.M).search(text, start, end)
    if not found:
        sys.exit(f"make fault: no component {instance}")
    return found


def move(text, instance, x, y):
    found = component(text, instance)
    line = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", found.group(0), 1)
    return text[:found.start()] + line + text[found.end():]


def location(text, instance):
    found = re.search(r"\( (-?\d+) (-?\d+) \)", component(text, instance).group(0))
    return int(found.group(1)), int(found.group(2))


def unhook(text, instance, pin):
    start, end = section(text, "NETS")
    found = re.compile(rf" ?\( {re.escape(instance)} {pin} \)").search(text, start, end)
    if not found:
        sys.exit(f"make fault: {instance}/{pin} is on no net")
    return text[:found.start()] + text[found.end():]


def hook(text, net, instance, pin):
    start, end = section(text, "NETS")
    found = re.compile(rf"^ *- {re.escape(net)} ", re.M).search(text, start, end)
    if not found:
        sys.exit(f"make fault: no net {net}")
    return text[:found.end()] + f"( {instance} {pin} ) " + text[found.end():]


def signal_net(text):
    start, end = section(text, "NETS")
    found = re.compile(r"^ *- (\S+) \( (_\d+_) A \)", re.M).search(text, start, end)
    if not found:
        sys.exit("make fault: no signal net with a synthesized load on A")
    return found.group(1), found.group(2)


def net_of(text, instance, pin):
    start, end = section(text, "NETS")
    position = text.find(f"( {instance} {pin} )", start, end)
    if position < 0:
        sys.exit(f"make fault: {instance}/{pin} is on no net")
    line = text.rfind("\n", start, position)
    while not text[line + 1:position].lstrip().startswith("- "):
        line = text.rfind("\n", start, line)
    head = text[line + 1:text.find(";", position)]
    name = head.split()[1]
    drivers = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0]) if inst != "PIN" and pin in ("X", "Y")]
    return name, drivers[0] if drivers else None


def swap_buffer(text, instance):
    found = component(text, instance)
    kind = re.search(r" sg13g2_(buf|inv)_\d+ ", found.group(0))
    if not kind:
        sys.exit(f"make fault: {instance} is neither a buffer nor an inverter")
    other, output, new_output = {"buf": ("inv", "X", "Y"), "inv": ("buf", "Y", "X")}[kind.group(1)]
    text = text[:found.start()] + found.group(0).replace(f"sg13g2_{kind.group(1)}_", f"sg13g2_{other}_") + text[found.end():]
    return text.replace(f"( {instance} {output} )", f"( {instance} {new_output} )"), kind.group(1), other


def port_load(text, port):
    start, end = section(text, "NETS")
    found = re.compile(rf"^ *- \S+ \( PIN {port} \)([^;+]*)", re.M).search(text, start, end)
    loads = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(1)) if pin == "A" and not inst.startswith("spare_")] if found else []
    if not loads:
        sys.exit(f"make fault: the net of port {port} has no load on A but spares")
    return loads[0]


def remove(text, pattern, kind):
    start, end = section(text, kind)
    lines = re.compile(rf"^ *- {pattern}\b[^;]*;\n", re.M)
    body, removed = lines.subn("", text[start:end])
    if not removed:
        sys.exit(f"make fault: nothing in {kind} matches {pattern}")
    text = text[:start] + body + text[end:]
    return re.sub(rf"^{kind} (\d+) ;", lambda found: f"{kind} {int(found.group(1)) - removed} ;", text, 1, re.M)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with spares with one fault of the spare rules")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    fault = arguments.fault

    if fault == "keepout":
        start, end = section(text, "BLOCKAGES")
        squares = [tuple(int(value) for value in found) for found in
                   re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text[start:end])]
        squares = [box for box in squares if box[2] - box[0] == box[3] - box[1]]
        box = max(squares, key=lambda box: box[2] - box[0])
        text = move(text, CELL, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        change = f"{CELL} moved into the keep-out"
    elif fault == "halo":
        x, y = location(text, SRAM)
        text = move(text, CELL, x - 6000, y + 20160)
        change = f"{CELL} moved 6 um west of {SRAM}, into its halo"
    elif fault == "sram":
        x, y = location(text, SRAM)
        text = move(text, CELL, x + 50000, y + 50000)
        change = f"{CELL} moved onto {SRAM}"
    elif fault == "placed":
        found = component(text, GATE)
        text = text[:found.start()] + found.group(0).replace("+ FIXED", "+ PLACED") + text[found.end():]
        change = f"{GATE} PLACED instead of FIXED"
    elif fault == "signal_input":
        net, _ = signal_net(text)
        text = hook(unhook(text, GATE, "A"), net, GATE, "A")
        change = f"{GATE}/A moved from its tie net to {net}"
    elif fault == "scan_en":
        text = hook(unhook(text, FLOP, "SCE"), "scan_en", FLOP, "SCE")
        change = f"{FLOP}/SCE moved from its tie net to scan_en"
    elif fault == "flop_reset":
        text = unhook(text, FLOP, "RESET_B")
        change = f"{FLOP}/RESET_B left open"
    elif fault == "output":
        net, _ = signal_net(text)
        text = hook(text, net, GATE, "Y")
        change = f"{GATE}/Y joined to {net}"
    elif fault == "tie_overload":
        load = re.search(r"^ *- spare_ring_tie_1_net \( \S+ \S+ \) \( (\S+) (\S+) \)", text, re.M)
        if not load:
            sys.exit("make fault: spare_ring_tie_1_net has no load")
        text = hook(unhook(text, load.group(1), load.group(2)), "spare_ring_tie_0_net", load.group(1), load.group(2))
        change = f"{load.group(1)}/{load.group(2)} moved from spare_ring_tie_1_net to spare_ring_tie_0_net"
    elif fault == "tie_foreign":
        net, cell = signal_net(text)
        text = hook(unhook(text, cell, "A"), "spare_ring_tie_0_net", cell, "A")
        change = f"{cell}/A moved from {net} to spare_ring_tie_0_net"
    elif fault == "mix":
        text = remove(text, re.escape("spare_ring_xor2_1_0"), "COMPONENTS")
        text = re.sub(r" ?\( spare_ring_xor2_1_0 \S+ \)", "", text)
        change = "spare_ring_xor2_1_0 removed"
    elif fault == "missing_cluster":
        text = remove(text, r"spare_grid_0_0_\S+_\d+_net", "NETS")
        text = remove(text, r"spare_grid_0_0_\S+", "COMPONENTS")
        change = "cluster grid_0_0 removed with its tie nets"
    elif fault == "revision":
        instance = r"u_ring_registers.u_revision.g_bit\[0\].u_low"
        x, y = location(text, instance)
        text = move(text, instance, x + 10080, y)
        change = f"{instance} moved 10.08 um east of its pair"
    elif fault == "name":
        found = component(text, "spare_ring_inv_4_0")
        text = text[:found.start()] + found.group(0).replace("spare_ring_inv_4_0", "spare_ring_inverter_0") + text[found.end():]
        text = text.replace("( spare_ring_inv_4_0 ", "( spare_ring_inverter_0 ")
        change = "spare_ring_inv_4_0 renamed spare_ring_inverter_0"
    elif fault == "tap_tied":
        net, _ = net_of(text, TAP, "A")
        text = hook(unhook(text, TAP, "A"), "spare_ring_tie_0_net", TAP, "A")
        change = f"{TAP}/A moved from {net} to spare_ring_tie_0_net"
    elif fault == "tap_missing":
        text = remove(text, re.escape(TAP), "COMPONENTS")
        text = unhook(text, TAP, "A")
        change = f"{TAP} removed"
    elif fault == "tap_output":
        net, _ = signal_net(text)
        text = hook(text, net, TAP, "X")
        change = f"{TAP}/X joined to {net}"
    elif fault == "tap_inverted":
        # The driver of the tap's net turns from buffer to inverter or back. A tap on the
        # port net moves below the first cell of the tree, which becomes an inverter.
        net, driver = net_of(text, TAP, "A")
        if driver is not None:
            text, kind, other = swap_buffer(text, driver)
            change = f"{driver}, which drives {TAP}/A, turned from {kind} into {other}"
        else:
            root = port_load(text, "scan_en")
            buffer = " sg13g2_buf_" in component(text, root).group(0)
            below, _ = net_of(text, root, "X" if buffer else "Y")
            text = hook(unhook(text, TAP, "A"), below, TAP, "A")
            change = f"{TAP}/A moved from {net} to {below}, below {root}"
            if buffer:
                text, _, _ = swap_buffer(text, root)
                change += ", which turned into an inverter"

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{fault}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
