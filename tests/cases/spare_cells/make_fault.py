import argparse
import re
import sys

FAULTS = ("keepout", "halo", "sram", "placed", "signal_input", "scan_en", "output", "tie_overload",
          "tie_foreign", "flop_reset", "mix", "missing_cluster", "revision", "name")
CELL = "spare_ring_inv_1_0"
GATE = "spare_ring_nand2_1_0"
FLOP = "spare_ring_sdfrbpq_1_0"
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

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{fault}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
