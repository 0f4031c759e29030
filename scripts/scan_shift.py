import argparse
import csv
import sys

COLUMNS = ["chain", "group", "clock", "scan_in", "scan_out", "length", "out_inverted", "position", "flop", "inverted"]


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_description(path, groups):
    chains = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields")
            entry = dict(zip(COLUMNS, row))
            try:
                chain, group, length, position = (int(entry[name]) for name in ("chain", "group", "length", "position"))
                out_inverted, inverted = int(entry["out_inverted"]), int(entry["inverted"])
            except ValueError:
                fail(f"{path}:{number}: a field that should be a number is not")
            record = chains.setdefault(chain, dict(group=group, clock=entry["clock"], scan_in=entry["scan_in"],
                                                   scan_out=entry["scan_out"], length=length,
                                                   out_inverted=out_inverted, flops=[]))
            if (group, entry["clock"], length, out_inverted) != (record["group"], record["clock"], record["length"], record["out_inverted"]):
                fail(f"{path}:{number}: chain {chain} changes its group, clock, length or polarity")
            if position != len(record["flops"]) + 1:
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            if any(character.isspace() for character in entry["flop"]) or not entry["flop"]:
                fail(f"{path}:{number}: flop name {entry['flop']!r}")
            record["flops"].append((entry["flop"], inverted))

    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path}: chains {sorted(chains)} are not numbered from 0")
    per_group = len(chains) // groups
    for chain, record in chains.items():
        if record["length"] != len(record["flops"]):
            fail(f"{path}: chain {chain} has length {record['length']} and {len(record['flops'])} flops")
        expected = (chain // per_group, f"scan_clk{chain // per_group}", f"scan_in[{chain}]", f"scan_out[{chain}]")
        if (record["group"], record["clock"], record["scan_in"], record["scan_out"]) != expected:
            fail(f"{path}: chain {chain} is not group {expected[0]} on {expected[1]} from {expected[2]} to {expected[3]}")
    return chains


def write_table(chains, output):
    count = len(chains)
    lengths = ", ".join(str(chains[chain]["length"]) for chain in range(count))
    polarity = ", ".join(str(chains[chain]["out_inverted"]) for chain in range(count))
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit OUT_INVERTED [CHAINS] = '{{{polarity}}};",
        f"localparam int LONGEST = {max(chains[chain]['length'] for chain in range(count))};",
        "",
        "// Every flop's output against the bit that its chain and position should hold.",
        "task automatic check_flops(input int load);",
    ]
    for chain in range(count):
        for position, (flop, inverted) in enumerate(chains[chain]["flops"], 1):
            lines.append(f"    check_flop(load, {chain}, {position}, {inverted}, dut.\\{flop} .Q, \"{flop}\");")
    lines += ["endtask", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Turns the chain description into the chain table and flop probes of the scan shift testbench")
    parser.add_argument("description", help="the chain description (CSV)")
    parser.add_argument("output", help="the include file for the testbench")
    parser.add_argument("--groups", type=int, default=4)
    arguments = parser.parse_args()
    chains = read_description(arguments.description, arguments.groups)
    write_table(chains, arguments.output)
    print(f"{len(chains)} chains, {sum(len(record['flops']) for record in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
