import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a gate-level netlist with one pin tied high or low or left open")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("high", "low", "open"), required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN, the instance without the escape")
    arguments = parser.parse_args()

    instance, pin = arguments.pin.rsplit("/", 1)
    with open(arguments.netlist) as handle:
        text = handle.read()
    found = re.search(rf"^\s*\w+\s+(?:{re.escape(chr(92) + instance)}\s|{re.escape(instance)}\s*\()", text, re.MULTILINE)
    if not found:
        raise SystemExit(f"pin fault: no instance {instance}")
    end = text.index(";", found.end())
    connection = re.compile(rf"\.{pin}\(\s*(\\\S+\s|[^\s()]+)\s*\)").search(text, found.end(), end)
    if not connection:
        raise SystemExit(f"pin fault: {instance} has no connected {pin}")

    # An open output leaves its net without a driver, an open input leaves the pin floating.
    replacement = {"high": "1'b1", "low": "1'b0", "open": ""}[arguments.fault]
    text = text[:connection.start(1)] + replacement + text[connection.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    change = {"high": "tied high", "low": "tied low", "open": "left open"}[arguments.fault]
    print(f"{instance}: {pin} {change}, was {connection.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
