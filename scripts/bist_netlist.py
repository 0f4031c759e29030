import argparse
import re
import sys

MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def macros(netlist_text):
    found = [(cell, name.lstrip("\\")) for cell, name in MACRO.findall(netlist_text)]
    if not found:
        raise SystemExit("bist netlist: the netlist has no SRAM macro")
    return found


def reference(instance):
    return f"dut.\\{instance} "


# PORT MONITORS
def write_monitors(netlist_text, output, expected):
    found = macros(netlist_text)
    if len(found) != expected:
        raise SystemExit(f"bist netlist: {len(found)} SRAM macros, expected {expected}")
    lines = [f"localparam int MACROS = {len(found)};", ""]
    ports = []
    for cell, instance in found:
        for port in ("A", "B") if "_2P_" in cell else ("A",):
            index = len(ports)
            ports.append(f"{instance} port {port}")
            pin = lambda name: f"{reference(instance)}.{port}_BIST_{name}"
            lines.append(f"bist_port_counter count{index} (.clk({pin('CLK')}), .bist_en({reference(instance)}.{port}_BIST_EN), "
                         f".men({pin('MEN')}), .wen({pin('WEN')}), .ren({pin('REN')}));")
    lines += ["", "task automatic check_port_counts();"]
    for index, port in enumerate(ports):
        lines.append(f"    check_port(\"{port}\", count{index}.reads, count{index}.writes, count{index}.unknown);")
    lines += ["endtask", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(found)} macros, {len(ports)} ports")


# STUCK BIT
def kit_ports(model_paths, cell):
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        body = re.search(rf"module\s+{cell}\s*\((.*?)\);(.*?)endmodule", text, re.DOTALL)
        if not body:
            continue
        order = [name.strip() for name in body.group(1).split(",")]
        declared = {}
        for direction, packed, name in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body.group(2), re.MULTILINE):
            declared[name] = (direction, packed)
        missing = [name for name in order if name not in declared]
        if missing:
            raise SystemExit(f"bist netlist: {cell} in {path} declares no {', '.join(missing)}")
        return [(name, *declared[name]) for name in order]
    raise SystemExit(f"bist netlist: no model of {cell}")


def write_stuck(netlist_text, netlist_output, model_output, model_paths, instance, port, bit, value):
    found = dict((name, cell) for cell, name in macros(netlist_text))
    if instance not in found:
        raise SystemExit(f"bist netlist: no macro {instance}")
    cell = found[instance]
    stuck_cell = f"{cell}_stuck"
    ports = kit_ports(model_paths, cell)
    output_pin = f"{port}_DOUT"
    widths = {name: packed for name, _, packed in ports}
    if output_pin not in widths:
        raise SystemExit(f"bist netlist: {cell} has no {output_pin}")
    width = int(re.match(r"\[(\d+):0\]", widths[output_pin]).group(1)) + 1
    if not 0 <= bit < width:
        raise SystemExit(f"bist netlist: {output_pin} has no bit {bit}")

    lines = [f"module {stuck_cell} ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"    {direction} {packed + ' ' if packed else ''}{name};" for name, direction, packed in ports]
    lines += [f"    wire {widths[output_pin]} kit_dout;", f"    {cell} u_kit ("]
    connections = [f"        .{name}({'kit_dout' if name == output_pin else name})" for name, _, _ in ports]
    lines += [",\n".join(connections), "    );"]
    mask = f"{width}'d1 << {bit}"
    lines.append(f"    assign {output_pin} = " + (f"kit_dout | ({mask});" if value else f"kit_dout & ~({mask});"))
    lines += ["endmodule", ""]
    with open(model_output, "w") as handle:
        handle.write("\n".join(lines))

    pattern = re.compile(rf"^(\s*){cell}(\s+{re.escape(chr(92) + instance)}\s)", re.MULTILINE)
    changed, count = pattern.subn(rf"\g<1>{stuck_cell}\g<2>", netlist_text)
    if count != 1:
        raise SystemExit(f"bist netlist: found {instance} {count} times")
    with open(netlist_output, "w") as handle:
        handle.write(changed)
    print(f"{instance} {output_pin}[{bit}] stuck at {value}")


def main():
    parser = argparse.ArgumentParser(description="Writes the SRAM port monitors of the BIST testbench and netlist copies with a stuck SRAM output bit")
    commands = parser.add_subparsers(dest="command", required=True)
    monitors = commands.add_parser("monitors", help="counters of BIST reads and writes on every SRAM port")
    monitors.add_argument("netlist")
    monitors.add_argument("output")
    monitors.add_argument("--macros", type=int, required=True, help="SRAM macros that the netlist must hold")
    stuck = commands.add_parser("stuck", help="a netlist copy whose one SRAM has a stuck output bit")
    stuck.add_argument("netlist")
    stuck.add_argument("netlist_output")
    stuck.add_argument("model_output")
    stuck.add_argument("--models", nargs="+", required=True, help="the kit's Verilog models of the SRAMs")
    stuck.add_argument("--instance", required=True)
    stuck.add_argument("--port", choices=("A", "B"), default="A")
    stuck.add_argument("--bit", type=int, required=True)
    stuck.add_argument("--value", type=int, choices=(0, 1), required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist_text = handle.read()
    if arguments.command == "monitors":
        write_monitors(netlist_text, arguments.output, arguments.macros)
    else:
        write_stuck(netlist_text, arguments.netlist_output, arguments.model_output, arguments.models,
                    arguments.instance, arguments.port, arguments.bit, arguments.value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
