#!/usr/bin/env python3
# ============================================================================
# power_share.py : power that the framing change may add, from extraction
# ============================================================================
"""Bound the power that the metal-only change adds at TT, from the
capacitance that extraction gives each touched net before and after the
change, with the input pins of the used spares on it, the clock of each
net, and the internal energy of the clocked spares.

Every net switches its added capacitance C as follows, at VDD V and the
frequency f of its clock:
  clock nets      C V^2 f          two transitions a cycle
  data nets       a C V^2 f / 2    at most a transitions a cycle
  neighbours      k a C V^2 f / 2  released wires beside the new ones switch
                                   the coupled share k of the new wire
The clocked spares, flops and clock buffer alike, add their internal energy
once a cycle, and the used spares may leak up to a fixed amount more than
tied off.
Exit 2 when a net is missing from an extraction or a line cannot be read.
"""

import argparse
import re
import sys


def net_caps(path, prefix=None):
    """Total capacitance of every net of a SPEF, in fF, and the number of
    input pins on each net of instances whose names start with prefix."""
    names = {}
    caps = {}
    pins = {}
    current = None
    unit = 1.0
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"power_share: {error}")
    section = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                current = names.get(fields[1], fields[1])
                caps[current] = float(fields[2]) * unit
            elif prefix and line.startswith("*I ") and current is not None:
                fields = line.split()
                instance = names.get(fields[1].split(":")[0], fields[1].split(":")[0])
                if fields[2] == "I" and instance.startswith(prefix):
                    pins[current] = pins.get(current, 0) + 1
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif section == "map" and line.startswith("*"):
                section = None
    if not caps:
        print(f"power_share: no nets in {path}")
        sys.exit(2)
    return caps, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="SPEF of the released top")
    parser.add_argument("--after", required=True, help="SPEF of the changed top")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="REGEX=GHZ",
                        help="nets of a clock tree and their frequency")
    parser.add_argument("--domain", action="append", default=[], metavar="REGEX=GHZ",
                        help="data nets and the frequency of their clock; the first match counts")
    parser.add_argument("--static", default="^$", help="nets that hold in function (scan enables, ties)")
    parser.add_argument("--activity", type=float, required=True, help="transitions a cycle of a data net")
    parser.add_argument("--coupled", type=float, required=True, help="coupled share of a new wire")
    parser.add_argument("--neighbour-ghz", type=float, required=True)
    parser.add_argument("--pin-ff", type=float, required=True, help="input capacitance of a spare's pin")
    parser.add_argument("--clocked", action="append", default=[], metavar="FJ=GHZ",
                        help="internal energy a cycle of one clocked spare, and its clock")
    parser.add_argument("--leakage-uw", type=float, required=True, help="added leakage of the used spares")
    args = parser.parse_args()

    before, _ = net_caps(args.before)
    after, spare_pins = net_caps(args.after, "spare_")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    clocks = [(re.compile(item.split("=")[0]), float(item.split("=")[1])) for item in args.clock]
    domains = [(re.compile(item.split("=")[0]), float(item.split("=")[1])) for item in args.domain]
    static = re.compile(args.static)
    volts2 = args.vdd ** 2

    total = 0.0
    rows = []
    for name in names:
        if name not in after:
            print(f"power_share: {name} is missing from {args.after}")
            sys.exit(2)
        added = after[name] - before.get(name, 0.0) + args.pin_ff * spare_pins.get(name, 0)
        kind, ghz = "static", 0.0
        for pattern, frequency in clocks:
            if pattern.search(name):
                kind, ghz = "clock", frequency
                break
        else:
            if not static.search(name):
                for pattern, frequency in domains:
                    if pattern.search(name):
                        kind, ghz = "data", frequency
                        break
                else:
                    print(f"power_share: {name} has no clock")
                    sys.exit(2)
        added_fill = max(added, 0.0)
        if kind == "clock":
            own = added_fill * volts2 * ghz
        elif kind == "data":
            own = args.activity * added_fill * volts2 * ghz / 2
        else:
            own = 0.0
        neighbours = args.coupled * args.activity * added_fill * volts2 * args.neighbour_ghz / 2
        rows.append((name, kind, before.get(name, 0.0), before.get(name, 0.0) + added, own, neighbours))
        total += own + neighbours

    # fF x V^2 x GHz and fJ x GHz give uW
    clocked = sum(float(item.split("=")[0]) * float(item.split("=")[1]) for item in args.clocked)
    total += clocked + args.leakage_uw
    print(f"{'net':28s} {'kind':6s} {'before fF':>10s} {'after fF':>10s} {'own uW':>8s} {'coupled uW':>10s}")
    for name, kind, c_before, c_after, own, neighbours in rows:
        print(f"{name:28s} {kind:6s} {c_before:10.2f} {c_after:10.2f} {own:8.3f} {neighbours:10.3f}")
    print(f"internal energy of {len(args.clocked)} clocked spares: {clocked:.3f} uW")
    print(f"leakage of the used spares: {args.leakage_uw:.3f} uW")
    print(f"share: {total:.2f} uW")


if __name__ == "__main__":
    main()
