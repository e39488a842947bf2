#!/usr/bin/env python3
# ============================================================================
# power_bound.py : full-load power of a change against its derived share
# ============================================================================
"""Check that the standard-cell power of a run after a change is not above
the power before it by more than the share derived for the change.

Exit 0 when it holds, 1 when it is missed, 2 when a figure cannot be read.
"""

import argparse
import re
import sys


def figure(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"power_bound: {error}")
        sys.exit(2)
    match = re.search(pattern, text, re.M)
    if not match:
        print(f"power_bound: {path} holds no line that matches {pattern}")
        sys.exit(2)
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="power.txt of the released layout's run")
    parser.add_argument("--after", required=True, help="power.txt of the changed layout's run")
    parser.add_argument("--share", required=True, help="report of power_share.py")
    args = parser.parse_args()

    before = 1e3 * figure(args.before, r"^standard_cells_w\s+(\S+)$")
    after = 1e3 * figure(args.after, r"^standard_cells_w\s+(\S+)$")
    share = 1e-3 * figure(args.share, r"^share: (\S+) uW$")
    bound = before + share
    met = after <= bound
    print(f"full_load_power {after:.4f} mW, {1e3 * (after - before):+.2f} uW against {before:.4f} mW, "
          f"bound {bound:.4f} mW (share {1e3 * share:.2f} uW){'' if met else ', missed'}")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
