#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

# Each file of a level's folder, by its name after the level's
VIEWS = [
    (r"\.gds", "GDS, merged"),
    (r"\.lef", "LEF abstract"),
    (r"_(SS|TT|FF)\.lib", "Liberty"),
    (r"\.v", "netlist for timing"),
    (r"_lvs\.v", "netlist for LVS"),
    (r"_(SS|TT|FF)\.spef", "SPEF"),
    (r"_(func|shift)\.sdc", "SDC"),
    (r"_scan_chains\.txt", "scan chains"),
]


CORNERS = ["-", "SS", "TT", "FF", "func", "shift"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def describe(level, name):
    for pattern, view in VIEWS:
        match = re.fullmatch(re.escape(level) + pattern, name)
        if match:
            return view, match.group(1) if match.groups() else "-"
    return None, None


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes and sums")
    parser.add_argument("folder")
    parser.add_argument("levels", nargs="+", metavar="LEVEL:SIGNOFF")
    parser.add_argument("--patches", nargs="*", default=[],
                        help="patches applied to the frozen RTL, bench and model before the build")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Find the commit and whether the work tree differs from it
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    state = "clean" if not changed else f"not clean, {len(changed)} paths differ from the commit"

    # Name the view of every file, and stop on any file that is none
    files, faults, verdicts = [], [], []
    for entry in args.levels:
        level, signoff = entry.split(":", 1)
        report = Path(signoff) / "report.json"
        verdict = json.loads(report.read_text()).get("verdict", "none") if report.is_file() else "no report"
        verdicts.append(f"sign-off  {level}: {verdict} ({signoff})")
        if not (folder / level).is_dir():
            faults.append(f"no folder {folder / level}")
            continue
        found = []
        for path in (folder / level).iterdir():
            view, detail = describe(level, path.name)
            if view is None:
                faults.append(f"{path} is no hand-off view")
                continue
            found.append(([item[1] for item in VIEWS].index(view), CORNERS.index(detail), path, view, detail))
        files += [(level, path, view, detail) for _, _, path, view, detail in sorted(found)]
    if faults:
        (folder / "MANIFEST").unlink(missing_ok=True)
        for fault in faults:
            print(f"handoff: FAIL {fault}")
        return 1

    # Sum every file
    rows = []
    for level, path, view, detail in files:
        print(f"handoff: summing {path}")
        rows.append((f"{level}/{path.name}", path.stat().st_size, digest(path), view, detail))

    # Write the manifest
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    width = max(len(row[0]) for row in rows)
    lines = ["Lechwe-BCT hand-off views", "", f"commit    {commit}", f"tree      {state}", f"written   {written}", *verdicts]
    if args.patches:
        lines.append(f"patches   {', '.join(args.patches)}")
    lines.append("")
    if changed:
        lines += [f"changed   {path}" for path in changed] + [""]
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  {'corner/mode':<11}  view")
    for name, size, sha, view, detail in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {sha}  {detail:<11}  {view}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {folder / 'MANIFEST'} with {len(rows)} files from commit {commit[:7]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
