import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from chain_description import NetlistError
from liberty import LibertyError, read_library
from saif_pins import SaifError
from stress_pins import Design, constant_of, read_activity

REPORT_LIMIT = 20


# CLOCK NETS
def clock_nets(design, views, clock_ports):
    """The clock ports and every net from them to a clock pin of a register or macro,
    through buffers, inverters, clock muxes and clock gates."""
    found = set()
    pending = list(clock_ports)
    for instance, (cell, _) in design.netlist.instances.items():
        view = views.get(cell)
        if view is None:
            continue
        for pin, direction, net in design.pin_bits(instance):
            if direction == "input" and re.sub(r"\[\d+\]$", "", pin) in view.clock_pins and isinstance(net, str):
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        driver = design.graph.driver.get(design.bits.get(net))
        if driver is None or driver[0] == "'port":
            continue
        instance = driver[0]
        kind = design.graph.kind(instance)
        if kind in ("buffer", "inverter"):
            inputs = [design.graph.input_pin(instance)]
        elif kind == "mux":
            inputs = ["A0", "A1"]
        elif kind == "clock_gate":
            inputs = ["CLK"]
        else:
            continue
        for pin in inputs:
            bit = design.graph.pin_bit(instance, pin)
            if bit is not None and bit[0] != "'const":
                pending.append(design.net(bit))
    return found


# LEAKAGE
def pin_values(design, view, instance, values):
    pins = {}
    for pin, direction, net in design.pin_bits(instance):
        if isinstance(net, tuple):
            pins[pin] = net[1]
        elif net is not None:
            pins[pin] = values.get(net)
    for pin in view.outputs:
        if pins.get(pin) is None and pin in view.function:
            pins[pin] = view.function[pin][0](pins)
    return pins


def leakage(design, views, values):
    """Each instance's leakage in watts from the first state whose condition holds, or the
    cell's default where it has no states or none holds."""
    by_cell = defaultdict(lambda: [0, 0.0])
    counts = dict(state=0, stateless=0, fallback=0, ambiguous=0)
    fallback_cells = defaultdict(int)
    missing = set()
    for instance, (cell, _) in design.netlist.instances.items():
        view = views.get(cell)
        if view is None:
            missing.add(cell)
            continue
        watts = None
        if view.leakage_states:
            pins = pin_values(design, view, instance, values)
            matches = [state for state in view.leakage_states if state[0](pins) == 1]
            if matches:
                watts = matches[0][2]
                counts["state"] += 1
                counts["ambiguous"] += len(matches) > 1
            else:
                counts["fallback"] += 1
                fallback_cells[cell] += 1
        else:
            counts["stateless"] += 1
        if watts is None:
            if view.default_leakage is None:
                missing.add(cell)
                continue
            watts = view.default_leakage
        by_cell[cell][0] += 1
        by_cell[cell][1] += watts
    return by_cell, counts, fallback_cells, missing


# CHECKS
def check_state(design, window, nets, clocks, select_pins, bist_state, bist_idle):
    problems = []
    values = {net: constant_of(state, window) for net, state in nets.items()}

    for instance in sorted(design.netlist.instances):
        for pin, direction, net in design.pin_bits(instance):
            if direction == "input" and net is None:
                problems.append(("open input", f"input pin {instance}/{pin} is not connected"))

    unknown = sorted(net for net, state in nets.items() if state["TX"] or state["TZ"])
    for net in unknown:
        state = nets[net]
        level = "z" if state["TZ"] and not state["TX"] else "x"
        problems.append(("unknown net", f"net {net} is {level} for {state['TX'] + state['TZ']} of {window} ticks"))

    selects = 0
    for instance in sorted(design.macros):
        for pin, direction, net in design.pin_bits(instance):
            if pin not in select_pins:
                continue
            selects += 1
            value = net[1] if isinstance(net, tuple) else values.get(net)
            if value != 0:
                level = {1: "1", None: "not always 0"}[value]
                problems.append(("SRAM selected", f"SRAM {instance} selected: {pin} is {level}"))

    if design.macros and not selects:
        problems.append(("SRAM selected", f"no SRAM has a pin of {', '.join(sorted(select_pins))}"))

    flops = {}
    for instance in design.netlist.instances:
        match = re.match(rf"{re.escape(bist_state)}\[(\d+)\]", instance)
        if match and design.graph.kind(instance) == "scan_flop":
            bit = design.graph.pin_bit(instance, "Q")
            flops[int(match.group(1))] = None if bit is None else design.net(bit)
    if not flops or sorted(flops) != list(range(len(flops))):
        problems.append(("BIST", f"BIST state: no registers {bist_state}[0..] in the netlist"))
    else:
        bits = [values.get(flops[index]) if isinstance(flops[index], str) else None for index in sorted(flops)]
        if None in bits:
            problems.append(("BIST", f"BIST state {bist_state} unknown: bits {bits}"))
        else:
            state = sum(bit << index for index, bit in enumerate(bits))
            if state != bist_idle:
                problems.append(("BIST", f"BIST running: {bist_state} is {state}, not idle ({bist_idle})"))

    toggling = sorted(net for net, state in nets.items() if state["TC"])
    for net in toggling:
        kind = "clock net" if net in clocks else "net"
        problems.append((f"{kind} toggling", f"{kind} {net} toggles {nets[net]['TC']} times in the quiescent window"))
    return problems, values


def main():
    parser = argparse.ArgumentParser(description="Checks the quiescent state of a gate-level run and sums its leakage from the Liberty states")
    parser.add_argument("netlist")
    parser.add_argument("activity", help="SAIF of the quiescent window")
    parser.add_argument("output", help="folder for the summary and the leakage table")
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top, parts split by /")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="Liberty of each SRAM")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--select-pins", nargs="+", required=True, help="SRAM pins that select a macro when high")
    parser.add_argument("--bist-state", required=True, help="name of the BIST controller's state register")
    parser.add_argument("--bist-idle", type=int, required=True, help="the state register's idle value")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.models, arguments.liberty)
        views = dict(design.library)
        units = {"standard cells": design.power_unit}
        for path in arguments.macro_liberty:
            cells, unit, _ = read_library(path)
            views.update(cells)
            units[os.path.basename(path)] = unit
        window, nets = read_activity(arguments.activity, arguments.scope)
    except (NetlistError, LibertyError, SaifError, OSError) as problem:
        print(f"quiescent: {problem}", file=sys.stderr)
        return 1

    missing = sorted(design.nets() - set(nets))
    if missing:
        print(f"quiescent: {len(missing)} nets of the netlist are not in the activity, such as {', '.join(missing[:3])}",
              file=sys.stderr)
        return 1
    unknown_ports = [port for port in arguments.clock_ports if design.ports.get(port) != "input"]
    if unknown_ports:
        print(f"quiescent: clock ports {', '.join(unknown_ports)} are not inputs of the netlist", file=sys.stderr)
        return 1
    clocks = clock_nets(design, views, arguments.clock_ports)
    problems, values = check_state(design, window, nets, clocks, set(arguments.select_pins),
                                   arguments.bist_state, arguments.bist_idle)
    by_cell, counts, fallback_cells, missing_views = leakage(design, views, values)
    if missing_views:
        problems.append(("no leakage", f"no Liberty leakage for cells {', '.join(sorted(missing_views))}"))

    voltage = design.voltage
    macro_cells = {design.netlist.instances[instance][0] for instance in design.macros}
    standard = sum(watts for cell, (_, watts) in by_cell.items() if cell not in macro_cells)
    macros = sum(watts for cell, (_, watts) in by_cell.items() if cell in macro_cells)
    total = standard + macros
    ranking = sorted(by_cell.items(), key=lambda item: -item[1][1])

    lines = [
        f"window: {window} ticks, {len(nets)} nets, {len(clocks)} clock nets",
        f"leakage by {os.path.basename(arguments.liberty)} and the SRAM views: {total * 1e6:.3f} uW, "
        f"IDDQ {total / voltage * 1e6:.3f} uA at {voltage:g} V",
        f"  standard cells: {standard * 1e6:.3f} uW ({100 * standard / total:.1f}%)",
        f"  SRAM macros: {macros * 1e6:.3f} uW ({100 * macros / total:.1f}%), {len(design.macros)} macros",
        f"instances: {counts['state']} by a state condition ({counts['ambiguous']} with more than one), "
        f"{counts['stateless']} of cells without states (fill, tie cells, SRAMs) by their one value, "
        f"{counts['fallback']} fell back to the default as no condition held",
        "ten largest cell types:",
    ]
    for cell, (count, watts) in ranking[:10]:
        lines.append(f"  {cell}: {count} instances, {watts * 1e6:.3f} uW ({100 * watts / total:.1f}%)")
    for cell, count in sorted(fallback_cells.items()):
        lines.append(f"fell back: {cell} x {count}")
    lines.append("leakage power units: " + ", ".join(f"{name} {unit:g} W" for name, unit in units.items()))

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "leakage.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cell", "instances", "leakage_uW"])
        for cell, (count, watts) in ranking:
            writer.writerow([cell, count, f"{watts * 1e6:.6f}"])
    with open(os.path.join(arguments.output, "summary.txt"), "w") as handle:
        handle.write(f"# written by scripts/quiescent_state.py from {arguments.netlist}\n")
        handle.write("\n".join(lines + [text for _, text in problems]) + "\n")
    print("\n".join(lines))

    by_kind = defaultdict(list)
    for kind, text in problems:
        by_kind[kind].append(text)
    for kind, texts in by_kind.items():
        for text in texts[:REPORT_LIMIT]:
            print(f"quiescent: {text}")
        if len(texts) > REPORT_LIMIT:
            print(f"quiescent: {len(texts) - REPORT_LIMIT} more of {kind}, see {arguments.output}/summary.txt")
    if problems:
        counts_text = ", ".join(f"{len(texts)} {kind}" for kind, texts in by_kind.items())
        print(f"QUIESCENT FAIL: {counts_text}")
        return 1
    print(f"QUIESCENT PASS: every input connected, every net known and steady, SRAMs deselected, BIST idle, {total * 1e6:.3f} uW leakage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
