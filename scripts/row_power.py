#!/usr/bin/env python3
"""Judge the power of the full-rate row in the functional IR report."""

import argparse
import re
import sys


def workload_power(path):
    text = open(path).read()
    section = re.search(r"^Workload\n(.*?)(?=^Power, |\Z)", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL row power: no Workload section in {path}")
    found = re.findall(r"^power\s+([0-9.]+) mW", section.group(1), re.M)
    if len(found) != 1:
        sys.exit(f"FAIL row power: {len(found)} power lines in the Workload section of {path}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--before-mw", type=float, required=True, help="the same window on the release before")
    parser.add_argument("--cut", type=float, required=True, help="least share by which it must fall")
    parser.add_argument("--report-only", action="store_true", help="give the figure at a rate that the target does not judge")
    arguments = parser.parse_args()

    power = workload_power(arguments.report)
    if arguments.report_only:
        print(f"info row power: {power:.2f} mW over the full-rate row, {100 * (1.0 - power / arguments.before_mw):.1f}% "
              f"under {arguments.before_mw:.2f} mW, not judged at this rate")
        return
    limit = (1.0 - arguments.cut) * arguments.before_mw
    cut = 1.0 - power / arguments.before_mw
    verdict = "PASS" if power <= limit else "FAIL"
    print(f"{verdict} row power: {power:.2f} mW over the full-rate row, {100 * cut:.1f}% under "
          f"{arguments.before_mw:.2f} mW, limit {limit:.2f} mW")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
