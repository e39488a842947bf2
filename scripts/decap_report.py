#!/usr/bin/env python3
# ============================================================================
# decap_report.py : decap cells of a layout and their capacitance
# ============================================================================
"""Count the decap cells of a DEF by master and add up their supply
capacitance from the measured table. Exit 0 with the figure line, 1 when a
placed decap master has no measured value, 2 when an input is unreadable.
"""

import argparse
import csv
import re
import sys

DECAP = re.compile(r"^DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed and filled DEF")
    parser.add_argument("--capacitance", required=True, help="CSV of decap_capacitance.py")
    parser.add_argument("--key", default="decap_capacitance", help="figure key")
    args = parser.parse_args()

    try:
        with open(args.capacitance) as handle:
            table = {row["cell"]: float(row["capacitance_ff"]) for row in csv.DictReader(handle)}
        with open(args.def_file) as handle:
            text = handle.read()
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"ERROR {args.def_file}: no COMPONENTS")
        return 2

    counts = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if DECAP.match(master):
            counts[master] = counts.get(master, 0) + 1

    unknown = sorted(master for master in counts if master not in table)
    if unknown:
        print(f"ERROR no measured capacitance for {', '.join(unknown)}")
        return 1

    total = sum(table[master] * count for master, count in counts.items())
    for master in sorted(counts):
        print(f"{master:<24} {counts[master]:>9} x {table[master]:.4f} fF")
    print(f"{args.key:<26} {total / 1000:.1f} pF in {sum(counts.values())} decap cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
