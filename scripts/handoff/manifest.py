#!/usr/bin/env python3
# ============================================================================
# manifest.py : manifest of the hand-off folder
# ============================================================================
"""Write the manifest of the hand-off folder: one line per file with its
level, view, corner, mode, size and SHA-256, under the commit that the
files were built from and, where one is given, the release."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

VIEWS = {
    ".gds": "layout",
    ".lef": "abstract",
    ".v": "netlist",
    ".lib": "timing",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".tsv": "spares",
}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def describe(path):
    name = os.path.basename(path)
    stem, extension = os.path.splitext(name)
    if extension not in VIEWS:
        raise ValueError(f"{name}: no view has this extension")
    if extension == ".tsv":
        match = re.fullmatch(r"spare_map_(tce_tile|tce)", stem)
        if not match:
            raise ValueError(f"{name}: not a spare map of tce or tce_tile")
        return match.group(1), VIEWS[extension], "-", "-"
    match = re.fullmatch(r"(tce_tile|tce)(?:_(func|shift))?(?:_(ss|tt|ff))?", stem)
    if not match:
        raise ValueError(f"{name}: not a file of tce or tce_tile")
    level, mode, corner = match.groups()
    if extension == ".lib":
        # Timing views are written from the functional constraints.
        mode = "func"
    return level, VIEWS[extension], CORNERS.get(corner, "-"), mode or "-"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default=os.environ.get("HANDOFF_RELEASE"),
                        help="release that the folder carries (default: $HANDOFF_RELEASE, else none)")
    parser.add_argument("--note", default=os.environ.get("HANDOFF_NOTE"),
                        help="one line on how the views were written (default: $HANDOFF_NOTE, else none)")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "with uncommitted changes to tracked files" if changed else "clean"

    rows = []
    for path in sorted(options.files):
        level, view, corner, mode = describe(path)
        rows.append((os.path.basename(path), level, view, corner, mode,
                     str(os.path.getsize(path)), digest(path)))

    header = ("file", "level", "view", "corner", "mode", "bytes", "sha256")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(options.out, "w") as out:
        out.write("Nihal-TCE hand-off\n\n")
        if options.release:
            out.write(f"release  {options.release}\n")
        out.write(f"commit   {commit} ({state})\n")
        out.write(f"written  {written}\n")
        out.write("timing   Liberty views are written from the func constraints; the SDC\n")
        out.write("         files carry both modes, with port budgets as numbers per corner\n")
        if options.note:
            out.write(f"note     {options.note}\n")
        out.write("\n")
        for row in [header] + rows:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    release = f"release {options.release}, " if options.release else ""
    print(f"{options.out}: {len(rows)} files, {release}commit {commit[:12]} ({state})")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        sys.exit(2)
