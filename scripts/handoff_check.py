#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import statistics
import sys

sys.dont_write_bytecode = True
from handoff_views import module_ports

TOP = "gmc_top"
REVISIONS = ("A", "B")
CORNERS = ("slow", "typical", "fast")
CEDED_SHARE = 0.08
GRID_UM = 0.001
UNCONSTRAINED = 1e20


class CheckFailed(Exception):
    pass


# VIEW FILES
# Each view of a revision is found under the hand-off root unless --view
# names another file for it (REVISION:KIND=PATH).
def view_paths(args):
    paths = {}
    for revision in REVISIONS:
        base = pathlib.Path(args.root) / revision
        paths[revision] = {
            "lef": base / f"{TOP}.lef",
            "pins": base / f"{TOP}.pins.csv",
            "netlist": base / f"{TOP}.v",
            **{f"lib_{corner}": base / f"{TOP}_{corner}.lib" for corner in CORNERS},
        }
    for item in args.view or []:
        match = re.match(r"^([AB]):(\w+)=(.+)$", item)
        if not match or match.group(2) not in paths[match.group(1)]:
            raise CheckFailed(f"cannot read --view {item}")
        paths[match.group(1)][match.group(2)] = pathlib.Path(match.group(3))
    return paths


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"{path} is missing")
    return path.read_text()


def lef_pins(path):
    text = read_text(path)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise CheckFailed(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise CheckFailed(f"{path} has no signal pin")
    return pins


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", read_text(path), re.M)
    if not match:
        raise CheckFailed(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def liberty_pins(path):
    pins = dict(re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', read_text(path), re.M))
    if not pins:
        raise CheckFailed(f"{path} has no pin")
    return pins


def compare(name_a, pins_a, name_b, pins_b):
    problems = []
    for name in sorted(set(pins_a) - set(pins_b))[:5]:
        problems.append(f"{name} is in {name_a} and not in {name_b}")
    for name in sorted(set(pins_b) - set(pins_a))[:5]:
        problems.append(f"{name} is in {name_b} and not in {name_a}")
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name] != pins_b[name]:
            problems.append(f"{name} is {pins_a[name]} in {name_a} and {pins_b[name]} in {name_b}")
    return problems


# PORTS OF THE VIEWS
def check_ports(args):
    paths = view_paths(args)
    problems = []
    reference = None
    for revision in REVISIONS:
        views = {"LEF": lef_pins(paths[revision]["lef"])}
        for corner in CORNERS:
            views[f"{corner} Liberty"] = liberty_pins(paths[revision][f"lib_{corner}"])
        views["netlist"] = module_ports(paths[revision]["netlist"])[0]
        for name, pins in views.items():
            if name != "LEF":
                problems += [f"{revision}: {text}" for text in compare("LEF", views["LEF"], name, pins)]
        print(f"{revision}: {len(views['LEF'])} pins in the LEF, "
              + ", ".join(f"{len(pins)} in the {name}" for name, pins in views.items() if name != "LEF"))
        if reference is None:
            reference = views["LEF"]
        else:
            problems += compare("A's LEF", reference, f"{revision}'s LEF", views["LEF"])
    return problems


# PIN FILES
def read_pins(path):
    rows = {}
    for row in csv.DictReader(read_text(path).splitlines()):
        try:
            shape = (row["edge"], row["layer"], *(float(row[key]) for key in ("x", "y", "width", "height")))
        except (KeyError, TypeError, ValueError):
            raise CheckFailed(f"{path}: cannot read the row {row}")
        rows.setdefault(row["name"], []).append(shape)
    if not rows:
        raise CheckFailed(f"{path} has no pin")
    return rows


def near(first, second):
    return abs(first - second) < GRID_UM / 2


def check_pins(args):
    paths = view_paths(args)
    pins = {revision: read_pins(paths[revision]["pins"]) for revision in REVISIONS}
    width_a, height_a = lef_size(paths["A"]["lef"])
    width_b, height_b = lef_size(paths["B"]["lef"])
    ceded = width_a - width_b
    strip = width_a * (1 - CEDED_SHARE)
    problems = []
    if not near(height_a, height_b):
        problems.append(f"the heights differ: {height_a} and {height_b} um")
    print(f"outlines {width_a} and {width_b} um wide, {ceded:.3f} um ceded ({ceded / width_a:.2%}); "
          f"the eastern 8% of A starts at x = {strip:.3f} um")

    problems += [f"{name} is in A's pin file and not in B's" for name in sorted(set(pins["A"]) - set(pins["B"]))[:5]]
    problems += [f"{name} is in B's pin file and not in A's" for name in sorted(set(pins["B"]) - set(pins["A"]))[:5]]
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    east = {"A": [], "B": []}
    for name in sorted(set(pins["A"]) & set(pins["B"])):
        shapes_a, shapes_b = sorted(pins["A"][name]), sorted(pins["B"][name])
        if len(shapes_a) != len(shapes_b):
            problems.append(f"{name} has {len(shapes_a)} shapes in A and {len(shapes_b)} in B")
            continue
        for shape_a, shape_b in zip(shapes_a, shapes_b):
            edge_a, layer_a, x_a, y_a, w_a, h_a = shape_a
            edge_b, layer_b, x_b, y_b, w_b, h_b = shape_b
            if edge_a not in counts or edge_a != edge_b:
                problems.append(f"{name} is on edge {edge_a} in A and {edge_b} in B")
                continue
            counts[edge_a] += 1
            if layer_a != layer_b or not (near(y_a, y_b) and near(w_a, w_b) and near(h_a, h_b)):
                problems.append(f"{name} ({edge_a}) is {layer_a} at y {y_a} in A and {layer_b} at y {y_b} in B")
            if edge_a == "east":
                east["A"].append((y_a, layer_a, name))
                east["B"].append((y_b, layer_b, name))
                if not near(x_a - x_b, ceded):
                    problems.append(f"{name} moved {x_a - x_b:.4f} um west, not the ceded {ceded:.4f} um")
                continue
            if not near(x_a, x_b):
                problems.append(f"{name} ({edge_a}) is at x {x_a} in A and {x_b} in B")
            if x_a + w_a / 2 > strip + GRID_UM / 2:
                problems.append(f"{name} ({edge_a}) reaches x {x_a + w_a / 2:.4f} um, inside A's eastern 8%")
            if x_b + w_b / 2 > width_b + GRID_UM / 2:
                problems.append(f"{name} ({edge_a}) reaches x {x_b + w_b / 2:.4f} um, beyond B's outline")
    order_a = [name for _, _, name in sorted(east["A"])]
    order_b = [name for _, _, name in sorted(east["B"])]
    if order_a != order_b:
        first = next(index for index, (a, b) in enumerate(zip(order_a, order_b)) if a != b) if \
            len(order_a) == len(order_b) else min(len(order_a), len(order_b))
        problems.append(f"the east pins' order differs from position {first} up")
    print("pins a revision: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
    return problems


# OUTLINE
def check_outline(args):
    import json

    paths = view_paths(args)
    reports = dict(item.split("=", 1) for item in args.report or [])
    problems = []
    for revision in REVISIONS:
        width, height = lef_size(paths[revision]["lef"])
        report = pathlib.Path(reports.get(revision, ""))
        if not report.is_file():
            problems.append(f"{revision}: no sign-off report at {report}")
            continue
        try:
            figures = json.loads(report.read_text())["figures"]
            area = float(figures["die_area_um2"])
        except (KeyError, ValueError, TypeError):
            problems.append(f"{revision}: {report} has no figures.die_area_um2")
            continue
        lef_area = width * height
        print(f"{revision}: LEF {width} x {height} um = {lef_area:.4f} um2, sign-off die_area_um2 {area:.4f} ({report})")
        if abs(lef_area - area) > 0.01:
            problems.append(f"{revision}: the LEF's outline is {lef_area:.4f} um2 and the signed-off die {area:.4f} um2")
    return problems


# MODEL AGAINST FLAT TIMING
def read_slacks(path):
    rows = {}
    for row in csv.DictReader(read_text(path).splitlines()):
        try:
            rows[row["port"]] = (row["group"], row["direction"], float(row["setup_ps"]), float(row["hold_ps"]))
        except (KeyError, TypeError, ValueError):
            raise CheckFailed(f"{path}: cannot read the row {row}")
    if not rows:
        raise CheckFailed(f"{path} has no port")
    return rows


def tree_paths(path, pin):
    text = read_text(path)
    start = re.search(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', text, re.M)
    if not start:
        raise CheckFailed(f"{path} has no pin {pin}")
    end = re.search(r'^\s*(pin|bus)\(', text[start.end():], re.M)
    body = text[start.end():start.end() + (end.start() if end else len(text))]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{{\s*values\(\"([^\"]+)\"", body)
        if not match:
            raise CheckFailed(f"{path}: pin {pin} has no {kind}_clock_tree_path")
        found[kind] = float(match.group(1).split(",")[0])
    return found


def check_timing(args):
    root = pathlib.Path(args.root)
    tolerance = args.tolerance
    # A swap times one revision's flat corner against another corner's model
    # alone, as a deliberately wrong input.
    swaps = {}
    for item in args.swap_corners or []:
        revision, flat_corner, model_corner = item.split(":")
        swaps[(revision, flat_corner)] = model_corner
    problems = []
    lines = []
    pairs = list(swaps) or [(revision, corner) for revision in REVISIONS for corner in CORNERS]
    for revision, corner in pairs:
        model_corner = swaps.get((revision, corner), corner)
        folder = root / "check" / revision
        flat = read_slacks(folder / f"flat_{corner}.csv")
        model = read_slacks(folder / f"model_{model_corner}.csv")
        library = root / revision / f"{TOP}_{model_corner}.lib"
        label = f"{revision} {corner}" + (f" (model of the {model_corner} corner)" if model_corner != corner else "")
        lines += ["", f"Revision {label}", "",
                  f"{'group':<14} {'check':<13} {'flat':>9} {'model':>9} {'worst diff':>11}  port"]
        groups = {}
        for port, (group, direction, setup, hold) in flat.items():
            if port not in model:
                problems.append(f"{label}: {port} is not timed in the model")
                continue
            for check, index in (("setup", 2), ("hold", 3)):
                value_flat, value_model = (setup, hold)[index - 2], model[port][index]
                if (abs(value_flat) > UNCONSTRAINED) != (abs(value_model) > UNCONSTRAINED):
                    problems.append(f"{label}: {port} {check} is timed on one side only")
                    continue
                if abs(value_flat) > UNCONSTRAINED:
                    continue
                entry = groups.setdefault((group, f"{direction} {check}"), [[], None])
                entry[0].append((value_flat, value_model))
                difference = value_model - value_flat
                if entry[1] is None or abs(difference) > abs(entry[1][0]):
                    entry[1] = (difference, port)
        for (group, check), (values, (difference, port)) in sorted(groups.items()):
            worst_flat = min(value[0] for value in values)
            worst_model = min(value[1] for value in values)
            lines.append(f"{group:<14} {check:<13} {worst_flat:>9.1f} {worst_model:>9.1f} {difference:>+11.1f}  {port}")
            if abs(difference) > tolerance:
                problems.append(f"{label}: {group} {check} differs by {difference:+.1f} ps at {port}")

        # CLOCK INSERTION
        registers = folder / f"flat_{corner}.registers.csv"
        rows = list(csv.DictReader(read_text(registers).splitlines()))
        if not rows:
            raise CheckFailed(f"{registers} has no register")
        for clock, prefix in (("clk", lambda group: not group.startswith("reg_")), ("reg_clk", lambda group: group.startswith("reg_"))):
            chosen = [row for row in rows if prefix(row["group"])]
            if not chosen:
                problems.append(f"{label}: no port register on {clock}")
                continue
            early = min(float(row["early_ps"]) for row in chosen)
            late = max(float(row["late_ps"]) for row in chosen)
            mean = statistics.mean((float(row["early_ps"]) + float(row["late_ps"])) / 2 for row in chosen)
            tree = tree_paths(library, clock)
            lines.append(f"{clock} insertion at {len({row['register'] for row in chosen})} port registers: "
                         f"{early:.1f} to {late:.1f} ps, mean {mean:.1f}; model {tree['min']:.1f} to {tree['max']:.1f} ps")
            if not tree["min"] - tolerance <= mean <= tree["max"] + tolerance:
                problems.append(f"{label}: {clock} reaches the port registers at {mean:.1f} ps on average, "
                                f"outside the model's {tree['min']:.1f} to {tree['max']:.1f} ps")
    text = "\n".join(lines).lstrip("\n")
    print(text)
    if args.out:
        pathlib.Path(args.out).write_text(text + "\n")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    views = argparse.ArgumentParser(add_help=False)
    views.add_argument("--view", action="append")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("ports", parents=[views])
    commands.add_parser("pins", parents=[views])
    outline = commands.add_parser("outline", parents=[views])
    outline.add_argument("--report", action="append")
    timing = commands.add_parser("timing")
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--swap-corners", action="append")
    timing.add_argument("--out")
    args = parser.parse_args()
    check = {"ports": check_ports, "pins": check_pins, "outline": check_outline, "timing": check_timing}[args.command]
    try:
        problems = check(args)
    except (CheckFailed, OSError) as error:
        print(f"FAIL handoff {args.command}: cannot run, {error}")
        sys.exit(2)
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    if problems:
        print(f"FAIL handoff {args.command}: {len(problems)} problems")
        sys.exit(1)
    print(f"PASS handoff {args.command}")


if __name__ == "__main__":
    main()
