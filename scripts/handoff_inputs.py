#!/usr/bin/env python3
"""Hand-off inputs"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

# The make target that writes each kind of input
TARGETS = {
    "bct_complex": {"views": "make complex-views", "signoff": "make complex-signoff"},
    "bct_cluster": {"views": "make cluster-views", "signoff": "make cluster-signoff"},
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_level(name, build, signoff, corners, spef_corners):
    build, signoff = Path(build), Path(signoff)
    views = [build / "6_final.gds", build / "6_final.odb", build / "6_final.def", build / f"{name}.lef",
             *[build / f"{name}_{corner}.lib" for corner in corners], build / f"{name}.v", build / "scan_chains.txt"]
    parasitics = [signoff / "parasitics" / f"{corner}.spef" for corner in spef_corners]
    faults = []
    for path in views:
        if not path.is_file():
            faults.append(f"{name} has no {path}; {TARGETS[name]['views']} writes it")
    for path in parasitics:
        if not path.is_file():
            faults.append(f"{name} has no extracted parasitics {path}; {TARGETS[name]['signoff']} writes them")

    # The run must have judged the DEF that is handed off, else its
    # parasitics belong to another layout
    report = signoff / "report.json"
    if not report.is_file():
        faults.append(f"{name} has no sign-off report {report}; {TARGETS[name]['signoff']} writes it")
        return faults, None
    run = json.loads(report.read_text())
    # An ECO's run also reads its start layout, so take the DEF of this build
    judged = [sha for path, sha in run.get("inputs", {}).items()
              if Path(path).name == "6_final.def" and Path(path).parent.name == build.name]
    if len(judged) != 1:
        faults.append(f"{name}: the sign-off run in {signoff} did not read one final DEF")
    elif (build / "6_final.def").is_file() and judged[0] != digest(build / "6_final.def"):
        faults.append(f"{name}: the sign-off run in {signoff} judged another {build / '6_final.def'} than the one built now")
    else:
        return faults, run.get("verdict")
    return faults, None


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off input is built")
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "BUILD", "SIGNOFF", "CORNERS"))
    parser.add_argument("--spef-corners", required=True)
    args = parser.parse_args()

    faults = []
    for name, build, signoff, corners in args.level:
        print(f"handoff: checking the inputs of {name}")
        found, verdict = check_level(name, build, signoff, corners.split(), args.spef_corners.split())
        faults += found
        if verdict:
            print(f"handoff: {name} sign-off run in {signoff} on this layout, verdict {verdict}")
    for fault in faults:
        print(f"handoff: FAIL {fault}")
    if faults:
        print(f"handoff: FAIL {len(faults)} inputs missing or stale")
        return 1
    print("handoff: every input is built")
    return 0


if __name__ == "__main__":
    sys.exit(main())
