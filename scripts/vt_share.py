#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# CELL CLASSES
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
# Fillers, taps and decaps hold no logic and would dilute the share, so they are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(SL|L|R)$")
THRESHOLDS = ["SL", "L", "R"]
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class CheckError(Exception):
    pass


# DEF COMPONENTS
def read_components(path):
    masters = Counter()
    declared = None
    section = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not section:
                if line.startswith("COMPONENTS "):
                    words = line.split()
                    if len(words) != 3 or not words[1].isdigit():
                        raise CheckError(f"{path}:{number}: cannot read the COMPONENTS header")
                    declared = int(words[1])
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.strip()
            if not stripped or stripped.startswith("+"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read the component line: {stripped[:80]}")
            masters[match.group(2)] += 1
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if not section or sum(masters.values()) != declared:
        raise CheckError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def level_def(flow, level, suffix):
    folder = flow / f"{level}{suffix}"
    for stage in ["final.def", "5_place.def"]:
        if (folder / stage).is_file():
            return folder / stage
    raise CheckError(f"{folder}: neither final.def nor 5_place.def exists")


# HIERARCHY
def count_level(flow, level, suffix, macros, seen):
    if level in seen:
        raise CheckError(f"{level} instantiates itself")
    path = level_def(flow, level, suffix)
    print(f"{level}: {path}")
    totals = Counter()
    for master, copies in read_components(path).items():
        if PHYSICAL_ONLY.match(master):
            continue
        match = STANDARD_CELL.match(master)
        if match:
            totals[match.group(1)] += copies
        elif (flow / f"{master}{suffix}").is_dir():
            inner = count_level(flow, master, suffix, macros, seen | {level})
            print(f"{level}: {copies} x {master}")
            for threshold, count in inner.items():
                totals[threshold] += copies * count
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            continue
        else:
            raise CheckError(f"{path}: master {master} is neither a standard cell, a partition nor a memory")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Threshold voltage shares of the whole block's cells.")
    parser.add_argument("--flow", default="build/flow", type=Path)
    parser.add_argument("--top", default="gmc_top")
    parser.add_argument("--suffix", default="", help="suffix of each level's folder, such as -revB")
    parser.add_argument("--slvt-most", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram*"])
    options = parser.parse_args()

    try:
        totals = count_level(options.flow, options.top, options.suffix, options.macro, set())
    except (CheckError, OSError) as error:
        print(f"FAIL vt_share: {error}")
        return 1

    cells = sum(totals.values())
    if cells == 0:
        print("FAIL vt_share: no standard cells found")
        return 1
    print(f"{'class':6} {'cells':>9} {'share':>8}")
    for threshold in THRESHOLDS:
        print(f"{NAMES[threshold]:6} {totals[threshold]:9d} {100.0 * totals[threshold] / cells:7.2f}%")
    print(f"{'total':6} {cells:9d}")

    share = 100.0 * totals["SL"] / cells
    verdict = "PASS" if share <= options.slvt_most else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.2f}% of {cells} cells, at most {options.slvt_most:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
