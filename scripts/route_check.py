#!/usr/bin/env python3
"""Fails on negative slack or a router violation in a routed level that the pending list does not name."""
import argparse
import fnmatch
import pathlib
import re
import sys

LEVELS = ["gmc_slice", "gmc_dist", "gmc_top"]
TIMING_LINE = re.compile(r"^9_final (slow|fast) (setup|hold)\s+worst\s+(-?[0-9.]+) ps\s+total\s+(-?[0-9.]+) ps$")


def pending_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        rows.append(line.split()[0])
    return rows


def listed(rows, level, check):
    for key in rows:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-root", required=True, type=pathlib.Path)
    parser.add_argument("--revision", default="A", choices=["A", "B"])
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    suffix = "-revB" if args.revision == "B" else ""
    failures = 0

    for level in LEVELS:
        folder = args.flow_root / f"{level}{suffix}"

        # SLACK
        timing = folder / "9_final_timing.rpt"
        if not timing.exists():
            print(f"FAIL {level} revision {args.revision}: {timing} is missing")
            failures += 1
            continue
        found = {}
        for line in timing.read_text().splitlines():
            match = TIMING_LINE.match(line.strip())
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
        for corner in ("slow", "fast"):
            for kind in ("setup", "hold"):
                if (corner, kind) not in found:
                    print(f"FAIL {level} revision {args.revision}: no {corner} {kind} line in {timing}")
                    failures += 1
                    continue
                slack = found[(corner, kind)]
                key = listed(rows, level, "slack")
                if slack < 0 and key is None:
                    print(f"FAIL {level} revision {args.revision}: {corner} {kind} slack {slack} ps, not pending")
                    failures += 1
                else:
                    note = f" (pending as {key})" if slack < 0 else ""
                    print(f"PASS {level} revision {args.revision}: {corner} {kind} slack {slack} ps{note}")

        # ROUTER VIOLATIONS
        # The last routing of a level decides, which is the ECO's where it has one.
        drc = folder / "8_droute_drc.rpt"
        if not drc.exists():
            print(f"FAIL {level} revision {args.revision}: {drc} is missing")
            failures += 1
            continue
        drc = max([drc, *folder.glob("9_eco_*_drc.rpt")], key=lambda path: path.name)
        violations = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
        key = listed(rows, level, "routing")
        if violations and key is None:
            print(f"FAIL {level} revision {args.revision}: {violations} router violations, not pending")
            failures += 1
        else:
            print(f"PASS {level} revision {args.revision}: {violations} router violations")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"ROUTE CHECK {verdict} revision {args.revision}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
