#!/usr/bin/env python3
"""Bench failures that differ in bit 16 alone"""

import argparse
import re
import sys
from pathlib import Path

COMPARE = re.compile(r"ERROR .*result ([0-9a-f]+), (?:expected|reference model) ([0-9a-f]+) \(care ([0-9a-f]+)\)")
RING = re.compile(r"ERROR ring selection ")
SUMMARY = re.compile(r"BENCH FAIL \S+: (\d+) errors")


def main():
    parser = argparse.ArgumentParser(description="Check that every bench error is a bit 16 difference")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed_runs = 0
    faults = []
    for name in args.logs:
        text = Path(name).read_text(errors="replace")
        summary = SUMMARY.search(text)
        errors = [line for line in text.splitlines() if "ERROR" in line]
        if not summary:
            if errors:
                faults.append(f"{name}: ERROR lines without a BENCH FAIL line")
            elif "BENCH PASS" not in text:
                faults.append(f"{name}: neither BENCH PASS nor BENCH FAIL")
            continue
        failed_runs += 1
        before = len(faults)
        if len(errors) < int(summary.group(1)):
            faults.append(f"{name}: {summary.group(1)} errors but {len(errors)} printed, so not all can be judged")
        for line in errors:
            match = COMPARE.search(line)
            if match:
                result, expected, care = (int(value, 16) for value in match.groups())
                if (result ^ expected) & care != 1 << 16:
                    faults.append(f"{name}: differs beyond bit 16: {line.strip()}")
            elif not RING.search(line):
                faults.append(f"{name}: not a bit 16 error: {line.strip()}")
        judged = "each on bit 16 alone" if len(faults) == before else f"{len(faults) - before} not on bit 16 alone"
        print(f"bit16: {Path(name).name} failed with {len(errors)} errors, {judged}")
    for fault in faults:
        print(f"bit16: FAIL {fault}")
    if faults:
        return 1
    if failed_runs == 0:
        print("bit16: FAIL no run failed, so bit 16 was never seen to differ")
        return 1
    print(f"bit16: PASS, {failed_runs} runs failed, every error on bit 16 alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
