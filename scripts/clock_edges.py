#!/usr/bin/env python3
import argparse
import sys
from fractions import Fraction

ZEPTOSECONDS = {"s": 10**21, "ms": 10**18, "us": 10**15, "ns": 10**12, "ps": 10**9, "fs": 10**6}

# Drive points of the testbench, as fractions of the period after a rising edge. map_tready is driven by a
# delay from the rounded edge, the commands and the ring inputs at an absolute time.
CORE_DRIVES = [("map_tready", Fraction(1, 10), True), ("commands", Fraction(2, 10), False)]
RING_DRIVES = [("inputs", Fraction(45, 100), False)]


def duration(text, unit="ns", least=1):
    text = text.strip().split("/")[-1].strip()
    for suffix in sorted(ZEPTOSECONDS, key=len, reverse=True):
        if text.endswith(suffix) and text[:-len(suffix)].strip():
            text, unit = text[:-len(suffix)], suffix
            break
    value = Fraction(text.strip()) * ZEPTOSECONDS[unit]
    if value.denominator != 1 or value < least:
        raise argparse.ArgumentTypeError(f"{text}{unit} is not a time of whole zeptoseconds of at least {least}")
    return int(value)


# A time exactly between two ticks can land on either, by the rounding error of the bench's real arithmetic.
def ticks(time, step):
    whole, rest = divmod(time, step)
    if 2 * rest == step:
        return (int(whole), int(whole) + 1)
    return (int(whole) + 1,) if 2 * rest > step else (int(whole),)


def nanoseconds(tick, step):
    return f"{float(Fraction(tick * step, ZEPTOSECONDS['ns'])):.4f}"


def main():
    parser = argparse.ArgumentParser(
        description="Lists the rising edges of core_clk and ring_clk that the testbench places on the same "
                    "instant once its delays are rounded to the time precision. Exits 1 if any meet.")
    parser.add_argument("--core-period", required=True, help="core_clk period, ns unless a unit is given")
    parser.add_argument("--ring-period", default="40", help="ring_clk period (default 40 ns)")
    parser.add_argument("--ring-phase", default="11.13", help="first ring_clk rising edge (default 11.13 ns)")
    parser.add_argument("--precision", required=True, help="time precision, such as 1ps, 100fs or 1ns/1ps")
    parser.add_argument("--span", required=True, help="simulated time to cover, ns unless a unit is given")
    parser.add_argument("--drive-lines", type=int, default=10, help="drive points printed of each kind")
    options = parser.parse_args()

    try:
        core = duration(options.core_period)
        ring = duration(options.ring_period)
        phase = duration(options.ring_phase, least=0)
        step = duration(options.precision)
        span = duration(options.span)
    except (ValueError, ZeroDivisionError, argparse.ArgumentTypeError) as error:
        parser.error(str(error))
    if core % 2:
        parser.error("the core period must be a whole number of zeptoseconds when halved")

    # EDGE TIMES
    # Core edges fall at period x (n - 0.5) and ring edges at phase + period x (n - 1). The bench waits for
    # each one with a delay from the present time, which the simulator rounds to its precision.
    core_edges = (2 * span + core) // (2 * core)
    ring_edges = (span - phase) // ring + 1 if span >= phase else 0
    core_rise = {}
    for number in range(1, core_edges + 1):
        for tick in ticks(core * (2 * number - 1) // 2, step):
            core_rise.setdefault(tick, number)
    ring_rise = {}
    for number in range(1, ring_edges + 1):
        for tick in ticks(phase + ring * (number - 1), step):
            ring_rise.setdefault(tick, number)

    print(f"core_clk {options.core_period} ns, ring_clk {options.ring_period} ns from {options.ring_phase} ns, "
          f"precision {options.precision}, span {options.span} ns: {core_edges} core and {ring_edges} "
          f"ring rising edges")

    # RISING EDGES THAT MEET
    clashes = sorted(tick for tick in core_rise if tick in ring_rise)
    for tick in clashes:
        print(f"clash: core edge {core_rise[tick]} and ring edge {ring_rise[tick]} at {nanoseconds(tick, step)} ns")

    # DRIVE POINTS ON THE OTHER CLOCK
    # Every input is sampled by its own clock, so these are listed and do not fail the check.
    def drive_points(name, fraction, relative, period, first, count, other, domain, partner):
        found = []
        offset = period * fraction
        offset = int(offset) if offset.denominator == 1 else offset
        for number in range(1, count + 1):
            exact = first + period * (number - 1)
            if relative:
                points = {edge + delay for edge in ticks(exact, step) for delay in ticks(offset, step)}
            else:
                points = set(ticks(exact + offset, step))
            found.extend((tick, number) for tick in sorted(points) if tick in other)
        for tick, number in found[:options.drive_lines]:
            print(f"drive: {domain} {name} of cycle {number} on {partner} edge {other[tick]} at {nanoseconds(tick, step)} ns")
        print(f"drive: {domain} {name} at {float(fraction):g} of the period, {len(found)} on a {partner} edge")

    for name, fraction, relative in CORE_DRIVES:
        drive_points(name, fraction, relative, core, core // 2, core_edges, ring_rise, "core", "ring")
    for name, fraction, relative in RING_DRIVES:
        drive_points(name, fraction, relative, ring, phase, ring_edges, core_rise, "ring", "core")

    if clashes:
        print(f"FAIL {len(clashes)} core and ring rising edges meet")
        return 1
    print("PASS no core and ring rising edges meet")
    return 0


if __name__ == "__main__":
    sys.exit(main())
