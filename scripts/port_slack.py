#!/usr/bin/env python3
"""Port budgets and their use, by port group, from a top's sign-off run.

Reads the functional timing tables that a whole sign-off run of a top leaves
(timing/func/SS/sta.tsv for setup at the slow corner, timing/func/FF/sta.tsv
for hold at the fast one) and the port groups, budgets and clocks of the
specification's limits. For each group it gives the block's share of the
cycle (period less budget less setup uncertainty), the share used by the
worst input and output paths, and their setup and hold slacks.

The sign-off command lists one worst path for each register and each
output. An input's figure is therefore the worst path of each register whose
worst path starts at that input; an input whose registers are all reached
worse from elsewhere does not show. The table says how many inputs of each
group show, at setup and at hold.

It fails on a missing table, an unread slack row, a group without input or
output rows, or a port that matches no group and is not a clock, reset,
test or scan port.
"""
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from handoff_views import port_groups  # noqa: E402

# Ports outside the functional budgets: clocks, resets, test and scan ports.
OUTSIDE = ["clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_*"]
KINDS = {"setup": ("max", False), "hold": ("min", False),
         "output setup": ("max", True), "output hold": ("min", True)}
BIT = re.compile(r"^(.*)\[\d+\]$")


class ReportError(Exception):
    pass


# LIMITS
# The groups and their clocks are those of the hand-off views; the budgets
# and clocks' figures come from the same limits.
def read_groups(limits):
    data = tomllib.loads(Path(limits).read_text())
    clocks = {}
    for clock in data.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            clocks[clock["name"]] = (clock["period_ns"] * 1000, clock["uncertainty_ns"][1] * 1000)
    budgets = {}
    for port in data.get("timing", {}).get("port", []):
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        if port["input_ns"][1] != port["output_ns"][1]:
            raise ReportError(f"{limits}: group {names} has different input and output budgets")
        budgets[tuple(names)] = port["input_ns"][1] * 1000
    groups = []
    for _, clock, names in port_groups(limits):
        if clock not in clocks:
            raise ReportError(f"{limits}: no functional clock {clock}")
        period, uncertainty = clocks[clock]
        budget = budgets[tuple(names)]
        groups.append({"names": names, "clock": clock, "budget": budget,
                       "share": period - budget - uncertainty})
    return groups


def group_of(port, groups):
    match = BIT.match(port)
    base = match.group(1) if match else port
    for group in groups:
        if any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in group["names"]):
            return group
    if any(fnmatch.fnmatchcase(base, name) for name in OUTSIDE):
        return None
    raise ReportError(f"port {port} matches no port group of the limits")


# SIGN-OFF TABLES
def read_slacks(path, side):
    """(kind, slack in ps, endpoint, startpoint) of each slack row on one side."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in KINDS or KINDS[fields[2]][0] != fields[1]:
            raise ReportError(f"{path}:{number}: cannot read the slack row")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise ReportError(f"{path}:{number}: slack {fields[4]!r} is no number")
        if fields[1] == side:
            rows.append((fields[2], slack, fields[5], fields[6]))
    if not rows:
        raise ReportError(f"{path}: no {side} slack rows")
    return rows


def tabulate(run, groups):
    tables = {"setup": run / "timing/func/SS/sta.tsv", "hold": run / "timing/func/FF/sta.tsv"}
    figures = {id(group): {} for group in groups}
    shown = {(id(group), check): set() for group in groups for check in tables}
    for check, path in tables.items():
        side = "max" if check == "setup" else "min"
        for kind, slack, endpoint, startpoint in read_slacks(path, side):
            output = KINDS[kind][1]
            if output:
                port, direction = endpoint, "out"
            elif "/" not in startpoint:
                port, direction = startpoint, "in"
            else:
                continue
            group = group_of(port, groups)
            if group is None:
                continue
            if direction == "in":
                shown[(id(group), check)].add(port)
            key = (check, direction)
            best = figures[id(group)].get(key)
            if best is None or slack < best[0]:
                figures[id(group)][key] = (slack, port)
    for group in groups:
        for key in [("setup", "in"), ("setup", "out"), ("hold", "in"), ("hold", "out")]:
            if key not in figures[id(group)]:
                raise ReportError(f"group {'+'.join(group['names'])}: no {key[0]} path {key[1]}")
        group["figures"] = figures[id(group)]
        group["inputs_shown"] = "/".join(str(len(shown[(id(group), check)])) for check in tables)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits", required=True, help="the top's limits file")
    parser.add_argument("--run", required=True, type=Path, help="the top's sign-off run folder")
    args = parser.parse_args()
    try:
        groups = tabulate(args.run, read_groups(args.limits))
    except (ReportError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"PORT SLACK FAIL: {error}", file=sys.stderr)
        return 1
    print(f"# {args.run}: setup at SS, hold at FF, functional mode, times in ps")
    print("group\tclock\tbudget\tshare\tused_in\tused_out\tsetup_in\tsetup_out\thold_in\thold_out\tinputs_shown_setup/hold")
    for group in groups:
        f = group["figures"]
        print("\t".join([
            "+".join(group["names"]), group["clock"], f"{group['budget']:.0f}", f"{group['share']:.0f}",
            f"{group['share'] - f[('setup', 'in')][0]:.1f}", f"{group['share'] - f[('setup', 'out')][0]:.1f}",
            f"{f[('setup', 'in')][0]:+.1f}", f"{f[('setup', 'out')][0]:+.1f}",
            f"{f[('hold', 'in')][0]:+.1f}", f"{f[('hold', 'out')][0]:+.1f}", group["inputs_shown"]]))
    print("# worst ports")
    for group in groups:
        f = group["figures"]
        print("\t".join(["+".join(group["names"])] + [f"{check} {direction}: {f[(check, direction)][1]}"
                                                        for check, direction in sorted(f)]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
