#!/usr/bin/env python3
# ============================================================================
# slack_change.py : endpoint slack of two sign-off runs compared
# ============================================================================
"""Compare the worst slack of every endpoint in two sign-off timing fact
files (sta.tsv of one mode and corner), and list the endpoints whose slack
fell by more than a threshold, and those that only the second run has.

Exit 0 when the lists are printed, 1 with --fail-over given and an endpoint
of both runs over it, 2 when a file is missing or holds no slack rows.
"""

import argparse
import sys


def slacks(path, kind):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        print(f"slack_change: {error}")
        sys.exit(2)
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[1] != kind:
                continue
            value = 1000.0 * float(fields[4])
            endpoint = fields[5]
            if endpoint not in table or value < table[endpoint][0]:
                table[endpoint] = (value, fields[6])
    if not table:
        print(f"slack_change: no {kind} slack rows in {path}")
        sys.exit(2)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--kind", choices=("max", "min"), default="max")
    parser.add_argument("--threshold", type=float, default=1.0, help="ps")
    parser.add_argument("--fail-over", type=float, help="ps; a larger fall fails")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    before = slacks(args.before, args.kind)
    after = slacks(args.after, args.kind)
    falls = sorted(((after[e][0] - before[e][0], e) for e in after if e in before), key=lambda item: item[0])
    worst_fall = -falls[0][0] if falls else 0.0
    print(f"{args.label}{args.kind} endpoints: {len(before)} before, {len(after)} after, "
          f"{len(set(after) - set(before))} new, {len(set(before) - set(after))} gone")
    print(f"{args.label}largest fall {worst_fall:.2f} ps")
    for change, endpoint in falls:
        if -change <= args.threshold:
            break
        print(f"{args.label}fall {-change:7.2f} ps  {before[endpoint][0]:8.2f} -> {after[endpoint][0]:8.2f}  "
              f"{endpoint}  from {after[endpoint][1]}")
    for endpoint in sorted(set(after) - set(before)):
        print(f"{args.label}new  {after[endpoint][0]:8.2f} ps  {endpoint}  from {after[endpoint][1]}")
    if args.fail_over is not None and worst_fall > args.fail_over:
        sys.exit(1)


if __name__ == "__main__":
    main()
