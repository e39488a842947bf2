#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and partial load power against full load
# ============================================================================
"""Compare the standard cell power of the idle and partial load runs with
that of the full load run, and give each run's token duty cycle.

Each run is given as NAME=FOLDER, where the folder holds the power
figures (power.txt), the testbench log (bench.log) and the simulation's
activity (activity.saif). The full load run is the first.

Exit 0 when both ratios are met, 1 when one is missed, 2 when an input is
missing or unreadable.
"""

import argparse
import os
import re
import sys

LIMITS = {"idle": 15.0, "partial": 65.0}
MACS_PER_TOKEN = 256


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def standard_cell_power(folder):
    path = os.path.join(folder, "power.txt")
    match = re.search(r"^standard_cells_w\s+(\S+)$", read(path), re.M)
    if not match:
        raise InputError(f"{path}: no standard_cells_w")
    return float(match.group(1))


# The bench prints a duty for the partial and idle runs, and for the
# workload the MAC rate, which is 256 MACs for each token.
def bench_duty(folder, run):
    path = os.path.join(folder, "bench.log")
    text = read(path)
    duty = re.search(rf"^FIGURE {run}_token_duty_pct\s+(\S+)", text, re.M)
    if duty:
        return float(duty.group(1)), f"{run}_token_duty_pct"
    rate = re.search(r"^FIGURE macs_per_cycle\s+(\S+)", text, re.M)
    if rate:
        return 100.0 * float(rate.group(1)) / MACS_PER_TOKEN, "macs_per_cycle / 256"
    raise InputError(f"{path}: the bench printed no token duty or MAC rate")


# tok_valid is high in the cycles that carry a token. Its high time over
# the window is read at a tile's input port.
def measured_duty(folder):
    path = os.path.join(folder, "activity.saif")
    text = read(path)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    record = re.search(r"\(tok_valid \(T0 (\d+)\) \(T1 (\d+)\)", text)
    if not duration or not record:
        raise InputError(f"{path}: no DURATION or tok_valid record")
    return 100.0 * int(record.group(2)) / int(duration.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs=3, metavar="NAME=FOLDER",
                        help="full load, then the idle and partial load runs")
    args = parser.parse_args()

    try:
        runs = []
        for entry in args.runs:
            name, _, folder = entry.partition("=")
            if not folder:
                raise InputError(f"{entry}: expected NAME=FOLDER")
            duty, source = bench_duty(folder, name)
            runs.append((name, standard_cell_power(folder), measured_duty(folder), duty, source))
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    full_name, full_power, full_measured, full_duty, full_source = runs[0]
    if full_power <= 0:
        print(f"ERROR {full_name} has no power", file=sys.stderr)
        return 2
    print(f"{'power_full_load':<26} {1e3 * full_power:.3f} mW ({full_name}), token duty "
          f"{full_measured:.1f}% on tok_valid, {full_duty:.1f}% by the bench ({full_source})")

    missed = 0
    for name, power, measured, duty, source in runs[1:]:
        limit = LIMITS.get(name)
        if limit is None:
            print(f"ERROR no limit for the run {name}", file=sys.stderr)
            return 2
        ratio = 100.0 * power / full_power
        met = ratio <= limit
        missed += not met
        print(f"{'power_' + name + '_ratio':<26} {ratio:.1f}% of full load (limit {limit:.0f}%), "
              f"{1e3 * power:.3f} mW, token duty {measured:.1f}% on tok_valid, {duty:.1f}% by the bench"
              f"{'' if met else ', missed'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
