#!/usr/bin/env python3
# ============================================================================
# compare_slack.py : swap stage's setup slack against sign-off's
# ============================================================================
"""Compare the setup slack at SS of every endpoint, as the swap stage times
it, with the slack of the same endpoint in the sign-off run's timing facts
(func mode, SS), and print how far the stage reads above sign-off.

The stage reading above sign-off is what the setup guard band must cover.
It is given for all endpoints and for those within a window of the limit
at sign-off. Exit 0 when the table is printed, 2 when an input is missing,
a line cannot be read or the two sets of endpoints differ.
"""

import argparse
import statistics
import sys


def stage_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


# Rows 'slack max <check> <flag> <ns> <endpoint> <startpoint>'; the worst
# row of each endpoint counts.
def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[1] != "max":
                continue
            value = 1000.0 * float(fields[4])
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        raise ValueError(f"{path}: no setup slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", required=True, help="endpoints file of the swap stage")
    parser.add_argument("--signoff", required=True, help="timing facts of the sign-off run, func at SS")
    parser.add_argument("--level", required=True)
    parser.add_argument("--window", type=float, default=150.0, help="sign-off slack window in ps")
    args = parser.parse_args()

    try:
        stage = stage_slacks(args.stage)
        signoff = signoff_slacks(args.signoff)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if set(stage) != set(signoff):
        only_stage = sorted(set(stage) - set(signoff))[:3]
        only_signoff = sorted(set(signoff) - set(stage))[:3]
        print(f"ERROR endpoints differ: stage only {only_stage}, sign-off only {only_signoff}", file=sys.stderr)
        return 2

    above = {name: stage[name] - signoff[name] for name in stage}
    near = [name for name in stage if signoff[name] < args.window]
    worst = max(above, key=above.get)
    worst_near = max(near, key=above.get) if near else None
    print(f"{args.level}: {len(stage)} endpoints, setup at SS, stage minus sign-off")
    print(f"  all endpoints        max {above[worst]:+.2f} ps at {worst} (sign-off {signoff[worst]:.1f} ps), "
          f"median {statistics.median(above.values()):+.2f}, min {min(above.values()):+.2f}")
    if worst_near:
        print(f"  sign-off under {args.window:.0f} ps  {len(near)} endpoints, max {above[worst_near]:+.2f} ps at "
              f"{worst_near} (sign-off {signoff[worst_near]:.1f} ps)")
    ports = [name for name in stage if "/" not in name]
    if ports:
        print(f"  ports                {len(ports)} endpoints, {min(above[name] for name in ports):+.2f} to "
              f"{max(above[name] for name in ports):+.2f} ps")
    print(f"  worst setup          stage {min(stage.values()):.2f} ps, sign-off {min(signoff.values()):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
