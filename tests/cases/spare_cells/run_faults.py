import argparse
import csv
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "spare_cells.py")


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run([sys.executable] + command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="Shows the spare cell check pass a spared copy of a DEF and reject each fault of faults.csv")
    parser.add_argument("def_file", help="a DEF without spares, to which the plan's clusters are added")
    parser.add_argument("folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--mix")
    parser.add_argument("--pitch")
    parser.add_argument("--anchor-copies")
    parser.add_argument("--scan-en-tap")
    parser.add_argument("--spared", action="store_true", help="the DEF has its spares already")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    common = ["--lef"] + arguments.lef + ["--settings", arguments.settings]
    for option in ("mix", "pitch", "anchor_copies", "scan_en_tap"):
        if getattr(arguments, option):
            common += ["--" + option.replace("_", "-"), getattr(arguments, option)]

    # CLEAN COPY
    folder = arguments.folder
    plan = os.path.join(folder, "plan.csv")
    spared = os.path.join(folder, "spared.def")
    if arguments.spared:
        spared = arguments.def_file
    elif run([CHECK, arguments.def_file, "--plan", "--csv", plan] + common, os.path.join(folder, "plan.log")):
        print(f"FAIL spare cell faults: the plan failed, see {folder}/plan.log")
        return 1
    elif run([os.path.join(HERE, "add_spares.py"), arguments.def_file, plan, spared] + common, os.path.join(folder, "add_spares.log")):
        print(f"FAIL spare cell faults: no spared copy, see {folder}/add_spares.log")
        return 1
    if run([CHECK, spared] + common, os.path.join(folder, "clean.log")):
        print(f"FAIL spare cell faults: the check rejects the clean spared copy, see {folder}/clean.log")
        return 1
    print(f"ok   clean: {open(os.path.join(folder, 'clean.log')).read().splitlines()[-1]}")

    # FAULTS
    with open(os.path.join(HERE, "faults.csv")) as handle:
        faults = list(csv.DictReader(handle))
    missed = 0
    for fault in faults:
        name = fault["fault"]
        copy = os.path.join(folder, f"{name}.def")
        log = os.path.join(folder, f"{name}.log")
        if run([os.path.join(HERE, "make_fault.py"), spared, copy, "--fault", name], log):
            print(f"FAIL spare cell faults: {name} was not made, see {log}")
            missed += 1
            continue
        change = open(log).read().strip()
        status = run([CHECK, copy] + common, log)
        os.remove(copy)
        lines = open(log).read().splitlines()
        shown = [line for line in lines if re.search(fault["shows"], line)]
        if status == 0:
            print(f"FAIL spare cell faults: {change}, and the check passed")
            missed += 1
        elif status != 1 or not shown:
            print(f"FAIL spare cell faults: {change}, exit {status} without '{fault['shows']}', see {log}")
            missed += 1
        else:
            print(f"ok   {change}: {shown[0]}")
    print(f"spare cell faults: {len(faults) - missed} rejected of {len(faults)}")
    print(f"{len(faults) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
