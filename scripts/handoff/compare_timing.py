#!/usr/bin/env python3
# ============================================================================
# compare_timing.py : Liberty views against the routed layout's timing
# ============================================================================
"""Compare, for each case (level, mode and corner), the port slacks and
clock insertion that port_timing.tcl wrote for three sessions: the routed
netlist with the project's SDC, the same netlist with the hand-off SDC, and
the Liberty view with the hand-off SDC.

The hand-off SDC must give the project's slacks, and the view the
netlist's, each within its tolerance. The views are written from the func
constraints. In shift the timer leaves the flops behind clock gates
unclocked, because it drops the gate's clock arc when its test enable is a
constant 1, so there a view may time more than the netlist. Shift is
therefore judged one way: the view must not be more optimistic than the
netlist, and its clock tree paths, which no mode changes, are judged in
func. Every difference is tabled in the report. Exit 0 when all are within
tolerance, 1 when one is not, 2 when an input is missing or unreadable."""

import argparse
import os
import re
import sys

# Limits, derived in the specification's section on the hand-off
SDC_TOLERANCE = 0.05
PORT_TOLERANCE = 10.0
INSERTION_TOLERANCE = 2.0


class InputError(Exception):
    pass


def read_table(path):
    """{name: (kind, setup, hold)} with None for an untimed check."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["kind", "name", "setup", "hold"]:
        raise InputError(f"{path}: no table header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 4:
            raise InputError(f"{path} line {number}: {line!r}")
        kind, name, setup, hold = words
        key = name if kind in ("input", "output") else f"{kind}:{name}"
        try:
            table[key] = (kind, *[None if value == "-" else float(value) for value in (setup, hold)])
        except ValueError:
            raise InputError(f"{path} line {number}: {line!r}")
    return table


def sdc_commands(path):
    """Commands of an SDC with continued lines joined."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def pattern_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()]
    return re.compile("|".join(f"(?:{part})" for part in parts) + "$")


def unlatched_ports(sdc, ports):
    """Ports bounded by a maximum delay that ignores clock latency."""
    found = set()
    for command in sdc_commands(sdc):
        if not command.startswith("set_max_delay") or "-ignore_clock_latency" not in command:
            continue
        match = re.search(r"-from \[get_ports \{([^}]*)\}\]", command)
        if match:
            regex = pattern_regex(match.group(1))
            found.update(port for port in ports if regex.match(port))
    return found


def split_case(case):
    match = re.fullmatch(r"(tce_tile|tce)_(func|shift)_(ss|tt|ff)", case)
    if not match:
        raise InputError(f"{case}: not a case of level, mode and corner")
    return match.groups()


def difference(first, second):
    if first is None or second is None:
        return None
    return second - first


def text(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def compare_case(case, tables, sdc_folder):
    level, mode, corner = split_case(case)
    project = read_table(os.path.join(tables, f"{case}.project.txt"))
    handoff = read_table(os.path.join(tables, f"{case}.handoff.txt"))
    view = read_table(os.path.join(tables, f"{case}.view.txt"))
    ports = [name for name, row in handoff.items() if row[0] in ("input", "output")]
    unlatched = unlatched_ports(os.path.join(sdc_folder, f"{case}.sdc"), ports)

    rows = []
    failures = []
    if set(project) != set(handoff):
        failures.append("the hand-off SDC's session lists other ports or clocks than the project SDC's")
    for name in ports:
        if name not in view:
            failures.append(f"{name} is missing from the view")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            reference = project.get(name, (None, None, None))[index]
            netlist = handoff[name][index]
            modeled = view[name][index]
            sdc_gap = difference(reference, netlist)
            gap = difference(netlist, modeled)
            if (reference is None) != (netlist is None) or (sdc_gap is not None and abs(sdc_gap) > SDC_TOLERANCE):
                verdict = "hand-off SDC differs from the project SDC"
            elif netlist is None and modeled is None:
                continue
            elif name in unlatched and check == "setup":
                verdict = "not judged: bound without clock latency"
            elif netlist is None and mode == "shift":
                verdict = "not judged: untimed in the netlist in shift"
            elif netlist is None:
                verdict = "view times an untimed port"
            elif modeled is None:
                verdict = "view leaves the port untimed"
            elif mode == "shift" and gap < -PORT_TOLERANCE:
                verdict = "not judged: view pessimistic in shift"
            elif abs(gap) > PORT_TOLERANCE:
                verdict = "over tolerance"
            else:
                verdict = "ok"
            if not verdict.startswith(("ok", "not judged")):
                failures.append(f"{name} {check}: {verdict}")
            rows.append((case, name, check, reference, netlist, modeled, gap, verdict))

    clocks = []
    for key, row in handoff.items():
        if row[0] != "nominal":
            continue
        clock = key.split(":", 1)[1]
        derated = handoff.get(f"derated:{clock}")
        modeled = view.get(key)
        if modeled is None or derated is None:
            failures.append(f"clock {clock}: no insertion in the view or the netlist")
            continue
        for index, side in ((1, "late"), (2, "early")):
            gap = modeled[index] - row[index]
            if mode == "shift":
                verdict = "not judged: judged in func"
            else:
                verdict = "ok" if abs(gap) <= INSERTION_TOLERANCE else "over tolerance"
            if verdict not in ("ok", "not judged: judged in func"):
                failures.append(f"clock {clock} {side} insertion: {verdict}")
            clocks.append((case, clock, side, derated[index], row[index], modeled[index], gap, verdict))
    return rows, clocks, failures


def write_report(path, cases, results):
    lines = ["Liberty views against the routed layout", ""]
    lines.append(f"Tolerances: port slack {PORT_TOLERANCE} ps, nominal clock insertion "
                 f"{INSERTION_TOLERANCE} ps, hand-off SDC against project SDC {SDC_TOLERANCE} ps.")
    lines.append("Slacks and arrivals in ps. A difference is the view's figure less the netlist's.")
    lines.append("")

    lines.append("Summary, with the most pessimistic and the most optimistic difference of each check")
    head = (f"{'case':20} {'checks':>7} {'setup lowest':>28} {'setup highest':>28} "
            f"{'hold lowest':>28} {'hold highest':>28} {'not judged':>11} {'failures':>9}")
    lines += [head, "-" * len(head)]
    for case in cases:
        rows, clocks, failures = results[case]
        extremes = []
        for check in ("setup", "hold"):
            compared = [row for row in rows if row[2] == check and row[6] is not None
                        and row[7] != "not judged: bound without clock latency"]
            for pick in (min, max):
                row = pick(compared, key=lambda item: item[6]) if compared else None
                extremes.append(f"{row[6]:+.2f} {row[1]}" if row else "-")
        skipped = sum(1 for row in rows if row[7].startswith("not judged"))
        lines.append(f"{case:20} {len(rows):7d} " + " ".join(f"{value:>28}" for value in extremes)
                     + f" {skipped:11d} {len(failures):9d}")
    lines.append("")

    lines.append("Clock insertion, latest (late) and earliest (early) arrival at the registers")
    head = (f"{'case':20} {'clock':6} {'side':6} {'netlist derated':>16} {'netlist nominal':>16} "
            f"{'view nominal':>13} {'difference':>11}  verdict")
    lines += [head, "-" * len(head)]
    for case in cases:
        for row in results[case][1]:
            case_name, clock, side, derated, nominal, modeled, gap, verdict = row
            lines.append(f"{case_name:20} {clock:6} {side:6} {derated:16.2f} {nominal:16.2f} "
                         f"{modeled:13.2f} {gap:+11.2f}  {verdict}")
    lines.append("")

    lines.append("Failures")
    any_failure = False
    for case in cases:
        for failure in results[case][2]:
            lines.append(f"  {case}: {failure}")
            any_failure = True
    if not any_failure:
        lines.append("  none")
    lines.append("")

    lines.append("Ports, largest difference first in each case")
    head = (f"{'case':20} {'port':24} {'check':6} {'project SDC':>12} {'hand-off SDC':>13} "
            f"{'view':>10} {'difference':>11}  verdict")
    lines += [head, "-" * len(head)]
    for case in cases:
        rows = sorted(results[case][0], key=lambda row: -abs(row[6]) if row[6] is not None else 0)
        for row in rows:
            case_name, name, check, reference, netlist, modeled, gap, verdict = row
            gap_text = "-" if gap is None else f"{gap:+.2f}"
            lines.append(f"{case_name:20} {name:24} {check:6} {text(reference):>12} {text(netlist):>13} "
                         f"{text(modeled):>10} {gap_text:>11}  {verdict}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the port_timing tables")
    parser.add_argument("--sdc", required=True, help="folder of the hand-off SDC files")
    parser.add_argument("--report", required=True)
    parser.add_argument("cases", nargs="+", help="cases such as tce_func_ss")
    options = parser.parse_args()

    results = {case: compare_case(case, options.tables, options.sdc) for case in options.cases}
    write_report(options.report, options.cases, results)

    failed = 0
    for case in options.cases:
        rows, clocks, failures = results[case]
        judged = [row[6] for row in rows if row[7] == "ok" or row[7] == "over tolerance"]
        insertion = [row[6] for row in clocks if not row[7].startswith("not judged")]
        skipped = sum(1 for row in rows if row[7].startswith("not judged"))
        port_text = f"{min(judged):+6.2f} to {max(judged):+6.2f} ps" if judged else "none"
        clock_text = f"{max(abs(value) for value in insertion):4.2f} ps" if insertion else "not judged"
        print(f"{case:18} {len(rows):5d} checks, ports {port_text}, insertion {clock_text}, "
              f"{skipped} not judged, {len(failures)} failures")
        failed += len(failures)
    print(f"report {options.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"compare_timing: {error}", file=sys.stderr)
        sys.exit(2)
