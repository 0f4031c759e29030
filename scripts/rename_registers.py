#!/usr/bin/env python3
"""Give the spare flops that a metal ECO took the instance names of their registers, in a copy of its netlist."""

import csv
import re
import sys


def main():
    netlist, table, registers, output = sys.argv[1:5]
    instance_of = {}
    for line in open(registers):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            instance_of[fields[0]] = fields[2]
    text = open(netlist).read()
    for row in csv.DictReader(open(table)):
        if row["register"] not in instance_of:
            sys.exit(f"register {row['register']} is not kept by name in {registers}")
        pattern = re.compile(r"^(\s*sg13g2_sdfrbpq_1 )" + re.escape(row["instance"]) + r" \(", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + instance_of[row["register"]] + "  (", text)
        if count != 1:
            sys.exit(f"{row['instance']} is found {count} times in {netlist}, not once")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
