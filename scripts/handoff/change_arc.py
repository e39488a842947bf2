#!/usr/bin/env python3
# ============================================================================
# change_arc.py : copy of a Liberty view with one arc changed
# ============================================================================
"""Copy a Liberty view with one pin's timing changed: a number of ps added
to every value of the first timing group of a given type, or every timing
group of the pin taken out. Used to see the checks fail on a bad view.
Exit 2 when the pin or the arc is not found."""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", help="timing_type, such as setup_rising")
    parser.add_argument("--add", type=float, help="ps added to every value")
    parser.add_argument("--drop", action="store_true", help="take out every timing group of the pin")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(options.pin), text)
    if not pin:
        print(f"change_arc: no pin {options.pin}", file=sys.stderr)
        return 2
    pin_end = group_end(text, pin.start())
    if options.drop:
        groups = [(pin.start() + match.start(), group_end(text, pin.start() + match.start()))
                  for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end])]
        if not groups:
            print(f"change_arc: pin {options.pin} has no timing group", file=sys.stderr)
            return 2
        for start, end in reversed(groups):
            text = text[:start] + text[end:]
        with open(options.target, "w") as out:
            out.write(text)
        print(f"{options.target}: {len(groups)} timing groups of {options.pin} taken out")
        return 0
    if options.type is None or options.add is None:
        parser.error("give --type and --add, or --drop")
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = group_end(text, start)
        group = text[start:end]
        if not re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(options.type), group):
            continue

        def shift(match):
            return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group(0)) + options.add:.2f}", match.group(0))

        changed = re.sub(r"values\s*\(.*?\)\s*;", shift, group, flags=re.S)
        with open(options.target, "w") as out:
            out.write(text[:start] + changed + text[end:])
        print(f"{options.target}: {options.type} arc of {options.pin} moved by {options.add:+.1f} ps")
        return 0
    print(f"change_arc: pin {options.pin} has no {options.type} arc", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
