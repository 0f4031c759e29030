import argparse
import csv
import re
import sys

SCAN_INPUT = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s()]*)\s*\)")


def statement_of(text, flop):
    escaped = re.search(rf"^\s*\w+\s+{re.escape(chr(92) + flop)}\s", text, re.MULTILINE)
    plain = re.search(rf"^\s*\w+\s+{re.escape(flop)}\s*\(", text, re.MULTILINE)
    match = escaped or plain
    if not match:
        raise SystemExit(f"break chain: no instance {flop}")
    end = text.index(";", match.end())
    return match.end(), end


def scan_input(text, flop):
    start, end = statement_of(text, flop)
    found = SCAN_INPUT.search(text, start, end)
    if not found:
        raise SystemExit(f"break chain: {flop} has no SCD connection")
    return found.start(1), found.end(1), found.group(1)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a stitched netlist with scan links swapped, exchanged or cut, or an SRAM select tied high")
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("swap", "cut", "exchange", "select"), required=True)
    parser.add_argument("--chain", type=int, help="the chain of a scan link fault")
    parser.add_argument("--position", type=int, help="first flop of the fault, 1 next to scan_in")
    parser.add_argument("--other", help="the second chain of an exchange, at the same position, or INSTANCE/PIN of a select")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # A select fault ties one select pin of a macro high.
    if arguments.fault == "select":
        instance, pin = arguments.other.rsplit("/", 1)
        start, end = statement_of(text, instance)
        found = re.compile(rf"\.{pin}\(\s*(\\\S+\s|[^\s()]*)\s*\)").search(text, start, end)
        if not found:
            raise SystemExit(f"break chain: {instance} has no {pin} connection")
        text = text[:found.start(1)] + "1'b1" + text[found.end(1):]
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"{instance}: {pin} tied high")
        return 0
    if arguments.chain is None or arguments.position is None:
        raise SystemExit(f"break chain: a {arguments.fault} needs --chain and --position")

    with open(arguments.description, newline="") as handle:
        rows = list(csv.DictReader(handle))

    def flops_of(chain, count):
        order = [row["flop"] for row in rows if int(row["chain"]) == chain]
        first = arguments.position - 1
        if first < 0 or first + count > len(order):
            raise SystemExit(f"break chain: chain {chain} has no {count} flops from position {arguments.position}")
        return order[first:first + count]

    # A swap takes flops A, B and C in a row and turns their three scan inputs round, so
    # that the chain runs B, A, C at the same length. A cut leaves the scan input of A
    # open. An exchange gives A the scan input of the flop at its position in the other
    # chain, and that flop A's, so that each chain ends in the other's tail.
    if arguments.fault == "swap":
        flops = flops_of(arguments.chain, 3)
        a, b, c = (scan_input(text, flop)[2] for flop in flops)
        new = {flops[0]: c, flops[1]: a, flops[2]: b}
    elif arguments.fault == "cut":
        flops = flops_of(arguments.chain, 1)
        new = {flops[0]: ""}
    else:
        if arguments.other is None or int(arguments.other) == arguments.chain:
            raise SystemExit("break chain: an exchange needs --other, another chain")
        flops = flops_of(arguments.chain, 1) + flops_of(int(arguments.other), 1)
        a, b = (scan_input(text, flop)[2] for flop in flops)
        new = {flops[0]: b, flops[1]: a}

    edits = sorted((scan_input(text, flop)[:2] + (net,) for flop, net in new.items()), reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: {arguments.fault} at {', '.join(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
