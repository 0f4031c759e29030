import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a gate-level netlist in which one flop's reset pin is tied inactive")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", default="RESET_B")
    parser.add_argument("--inactive", default="1'b1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flop = re.search(rf"^\s*\w+\s+(?:{re.escape(chr(92) + arguments.flop)}\s|{re.escape(arguments.flop)}\s*\()", text, re.MULTILINE)
    if not flop:
        raise SystemExit(f"drop reset: no instance {arguments.flop}")
    end = text.index(";", flop.end())
    pin = re.compile(rf"\.{arguments.pin}\(\s*(\\\S+\s|[^\s()]+)\s*\)").search(text, flop.end(), end)
    if not pin:
        raise SystemExit(f"drop reset: {arguments.flop} has no connected {arguments.pin}")
    text = text[:pin.start(1)] + arguments.inactive + text[pin.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.flop}: {arguments.pin} tied to {arguments.inactive}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
