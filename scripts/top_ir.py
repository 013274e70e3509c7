#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

# SUPPLY AND LIMIT
SUPPLY = 0.7                   # V at the typical corner
SHARE_PCT = 2.0                # the top's part of the 3% a rail
NETS = ["VDD", "VSS"]
PARTITIONS = ["gmc_slice", "gmc_dist"]

# KIT RESISTANCES
# Sheet resistance is the platform's layer resistance per um (setRC.tcl, which the extraction rules match within
# 0.2%) times the layer's minimum width. The platform gives M8 and M9 none, so both take the 0.01 kohm/um at
# 0.04 um that the sign-off check uses, 0.4 ohm a square, which is above the extraction rules' 8.4e-3 and 8.9e-3.
SHEET_OHMS = {
    "M7": 12.5311 * 0.032,
    "M8": 10.0 * 0.040,
    "M9": 10.0 * 0.040,
}
CUT_OHMS = {"V6": 8.2, "V7": 8.2, "V8": 6.3}   # one cut, platform setRC.tcl
GRID_LAYERS = list(SHEET_OHMS)
VIA_LAYERS = {("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}

# SOLVER
TOLERANCE = 1e-10              # residual norm over load norm
MOST_ITERATIONS = 50000
ROW_PIECE = 5.4                # um of row that goes to one via


class InputError(Exception):
    pass


# DEF READING
SHAPE = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))$")


class TopLayout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.via_cuts = {}
        self.stripes = defaultdict(list)
        self.vias = defaultdict(list)
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read the top's DEF: {error}")
        section = None
        net = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section is None:
                self.read_header(words, number)
            elif section == "VIAS":
                self.read_via(line)
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match[2] in PARTITIONS:
                    self.components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match[1]
                elif net in NETS:
                    self.read_shape(net, line, number)
        if self.units is None or self.die is None:
            raise InputError(f"{path} has no UNITS or DIEAREA")
        for net in NETS:
            for layer in GRID_LAYERS:
                if not any(stripe[0] == layer for stripe in self.stripes[net]):
                    raise InputError(f"{path} has no {layer} straps on {net}")

    def read_header(self, words, number):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = tuple(int(word) for word in words if re.fullmatch(r"-?\d+", word))[:4]
        elif words[0] == "ROW":
            match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", " ".join(words))
            if not match:
                raise InputError(f"{self.path}:{number}: row not understood")
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x, y, x + count * step))

    def read_via(self, line):
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            return
        layers = re.search(r"\+ LAYERS (M\d+) (V\d+) (M\d+)", line)
        grid = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
        if layers and grid:
            self.via_cuts[match[1]] = (layers[1], layers[3], layers[2], int(grid[1]) * int(grid[2]))

    def read_shape(self, net, line, number):
        words = line.split()
        if words[0] == "+" and words[1] == "USE" or words[0] == ";":
            return
        match = SHAPE.search(line.strip())
        layer = match[1] if match else next((word for word in words if re.fullmatch(r"M\d+", word)), None)
        if layer not in ("M6", *GRID_LAYERS):
            return
        if not match:
            raise InputError(f"{self.path}:{number}: {net} wiring on {layer} not understood: {line.strip()}")
        x, y = int(match[4]), int(match[5])
        if match[8]:
            via = match[8]
            if via not in self.via_cuts:
                raise InputError(f"{self.path}:{number}: via {via} has no layers and cut array in VIAS")
            self.vias[net].append((via, x, y))
        elif layer in GRID_LAYERS:
            x2 = x if match[6] == "*" else int(match[6])
            y2 = y if match[7] == "*" else int(match[7])
            if x != x2 and y != y2:
                raise InputError(f"{self.path}:{number}: {net} {layer} shape is not a straight strap")
            self.stripes[net].append((layer, min(x, x2), min(y, y2), max(x, x2), max(y, y2), int(match[2])))


def partition_size(path):
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith("DIEAREA"):
                    numbers = [int(word) for word in line.split() if re.fullmatch(r"-?\d+", word)]
                    return numbers[2] - numbers[0], numbers[3] - numbers[1]
    except OSError as error:
        raise InputError(f"cannot read a partition's DEF: {error}")
    raise InputError(f"{path} has no DIEAREA")


# POWER FIGURES
def report_figure(path, *names):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the figures of {path}: {error}")
    try:
        return [float(figures[name]) for name in names]
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path} lacks one of {', '.join(names)}")


# NETWORK
class Network:
    """Straps of one net, split into segments at every via, feed point and load."""

    def __init__(self, stripes):
        merged = defaultdict(list)
        for layer, x1, y1, x2, y2, width in stripes:
            upright = x1 == x2 and y1 != y2
            centre, low, high = (x1, y1, y2) if upright else (y1, x1, x2)
            merged[(layer, upright, centre, width)].append([low, high])
        self.straps = []
        for (layer, upright, centre, width), spans in merged.items():
            spans.sort()
            joined = [spans[0]]
            for low, high in spans[1:]:
                if low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            self.straps += [(layer, upright, centre, low, high, width) for low, high in joined]
        self.by_layer = defaultdict(list)
        for index, strap in enumerate(self.straps):
            self.by_layer[strap[0]].append(index)
        self.nodes = {}
        self.places = []
        self.links = []

    def node(self, layer, x, y):
        for index in self.by_layer[layer]:
            _, upright, centre, low, high, width = self.straps[index]
            across, along = (x, y) if upright else (y, x)
            if abs(across - centre) * 2 <= width and low - width / 2 <= along <= high + width / 2:
                key = (index, min(max(along, low), high))
                if key not in self.nodes:
                    self.nodes[key] = len(self.places)
                    self.places.append((layer, x, y))
                return self.nodes[key]
        return None

    def point(self, layer, x, y):
        self.places.append((layer, x, y))
        return len(self.places) - 1

    def link(self, first, second, ohms):
        self.links.append((first, second, 1.0 / ohms))

    def close(self):
        """Joins the nodes along each strap and returns the links as arrays."""
        along = defaultdict(list)
        for (index, position), node in self.nodes.items():
            along[index].append((position, node))
        for index, points in along.items():
            layer, _, _, _, _, width = self.straps[index]
            points.sort()
            for (low, first), (high, second) in zip(points, points[1:]):
                self.link(first, second, SHEET_OHMS[layer] * (high - low) / width)
        first, second, conductance = (np.array(column) for column in zip(*self.links))
        return first.astype(int), second.astype(int), conductance.astype(float)


def solve(count, links, fixed, load):
    """Drop at each node by conjugate gradients with a diagonal preconditioner; fixed nodes hold zero."""
    first, second, conductance = links
    free = ~fixed
    index = np.cumsum(free) - 1
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    inner = free[first] & free[second]
    row, column, value = index[first[inner]], index[second[inner]], conductance[inner]
    size = int(free.sum())
    diagonal = diagonal[free]
    if np.any(diagonal <= 0):
        raise InputError("a node of the grid has no connection")

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(row, value * vector[column], size)
        result -= np.bincount(column, value * vector[row], size)
        return result

    target = load[free]
    drop = np.zeros(size)
    residual = target.copy()
    step = residual / diagonal
    product = residual @ step
    bound = TOLERANCE * np.linalg.norm(target)
    for iteration in range(1, MOST_ITERATIONS + 1):
        turned = apply(step)
        scale = product / (step @ turned)
        drop += scale * step
        residual -= scale * turned
        if np.linalg.norm(residual) <= bound:
            break
        preconditioned = residual / diagonal
        next_product = residual @ preconditioned
        step = preconditioned + next_product / product * step
        product = next_product
    else:
        raise InputError(f"no convergence in {MOST_ITERATIONS} iterations, residual {np.linalg.norm(residual):.3g} A")
    full = np.zeros(count)
    full[free] = drop
    return full, iteration, np.linalg.norm(residual) / np.linalg.norm(target)


def connected_to_feed(count, links, fixed):
    parent = np.arange(count)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in zip(links[0], links[1]):
        parent[root(first)] = root(second)
    feeding = {root(node) for node in np.flatnonzero(fixed)}
    return np.array([root(node) in feeding for node in range(count)])


# ONE NET
def solve_net(top, net, feeds, boxes, currents, top_current):
    units = top.units
    network = Network(top.stripes[net])

    # vias, with a node of its own below each M6 to M7 via
    sites = []
    for name, x, y in top.vias[net]:
        lower, upper, cut, cuts = top.via_cuts[name]
        if (lower, upper) not in VIA_LAYERS:
            continue
        upper_node = network.node(upper, x, y)
        if upper_node is None:
            raise InputError(f"{net} via {name} at ({x / units:g}, {y / units:g}) lands on no {upper} strap")
        lower_node = network.point(lower, x, y) if lower == "M6" else network.node(lower, x, y)
        if lower == "M6":
            sites.append((x, y, lower_node))
        if lower_node is None:
            raise InputError(f"{net} via {name} at ({x / units:g}, {y / units:g}) lands on no {lower} strap")
        network.link(lower_node, upper_node, CUT_OHMS[cut] / cuts)

    # feed points
    fed = []
    for layer, x, y in feeds:
        node = network.node(layer, round(x * units), round(y * units))
        if node is None:
            raise InputError(f"the {net} feed point ({x:g}, {y:g}) on {layer} lies on no {net} strap")
        fed.append(node)

    # partition loads
    site_array = np.array([(x, y) for x, y, _ in sites], dtype=float).reshape(-1, 2)
    site_nodes = np.array([node for _, _, node in sites], dtype=int)
    inside_any = np.zeros(len(sites), dtype=bool)
    loads = defaultdict(float)
    for instance, (low_x, low_y, high_x, high_y) in boxes.items():
        inside = ((low_x < site_array[:, 0]) & (site_array[:, 0] < high_x) &
                  (low_y < site_array[:, 1]) & (site_array[:, 1] < high_y))
        if not inside.any():
            raise InputError(f"{instance} has no {net} M6 to M7 via over it")
        inside_any |= inside
        for node in site_nodes[inside]:
            loads[node] += currents[instance] / inside.sum()
        print(f"{net} {instance}: {currents[instance] * 1e3:.2f} mA over {inside.sum()} via sites")

    # top cells
    # Each piece of row goes to the nearest M6 to M7 via outside the partitions, where the top's own M6 straps
    # meet M7. The top's M1 to M6 below that via is not modelled.
    own = ~inside_any
    if not own.any():
        raise InputError(f"the top has no {net} M6 to M7 via outside the partitions")
    pieces = []
    for low_x, y, high_x in top.rows:
        count = max(1, round((high_x - low_x) / units / ROW_PIECE))
        edges = np.linspace(low_x, high_x, count + 1)
        pieces += [((left + right) / 2, y, right - left) for left, right in zip(edges, edges[1:])]
    pieces = np.array(pieces)
    if not len(pieces):
        raise InputError(f"{top.path} has no rows")
    own_xy, own_nodes = site_array[own], site_nodes[own]
    share = top_current * pieces[:, 2] / pieces[:, 2].sum()
    for start in range(0, len(pieces), 1024):
        block = pieces[start:start + 1024]
        distance = ((block[:, None, 0] - own_xy[None, :, 0]) ** 2 + (block[:, None, 1] - own_xy[None, :, 1]) ** 2)
        for node, current in zip(own_nodes[distance.argmin(axis=1)], share[start:start + 1024]):
            loads[node] += current
    print(f"{net} top: {top_current * 1e3:.2f} mA over {len(pieces)} row pieces and {own.sum()} via sites")

    # solve
    links = network.close()
    count = len(network.places)
    fixed = np.zeros(count, dtype=bool)
    fixed[fed] = True
    load = np.zeros(count)
    for node, current in loads.items():
        load[node] += current
    reached = connected_to_feed(count, links, fixed)
    if np.any(load[~reached] > 0):
        raise InputError(f"{net} loads of {load[~reached].sum() * 1e3:.3g} mA reach no feed point")
    keep = reached
    renumber = np.cumsum(keep) - 1
    inner = keep[links[0]] & keep[links[1]]
    links = (renumber[links[0][inner]], renumber[links[1][inner]], links[2][inner])
    places = [place for place, kept in zip(network.places, keep) if kept]
    drop, iterations, residual = solve(int(keep.sum()), links, fixed[keep], load[keep])

    # current balance
    first, second, conductance = links
    flow = conductance * (drop[second] - drop[first])
    leaving = np.bincount(first, flow, len(drop)) - np.bincount(second, flow, len(drop))
    fed_total = leaving[fixed[keep]].sum()
    if abs(fed_total - load.sum()) > 1e-6 * load.sum():
        raise InputError(f"{net}: feed points deliver {fed_total * 1e3:.4f} mA against {load.sum() * 1e3:.4f} mA of load")
    print(f"{net}: {len(drop)} nodes, {len(first)} resistors, {len(fed)} feed points, "
          f"{iterations} iterations to a residual of {residual:.1e}, {fed_total * 1e3:.2f} mA fed")

    layers = np.array([layer for layer, _, _ in places])
    print(f"{net}: worst drop " + ", ".join(f"{drop[layers == layer].max() * 1e3:.2f} mV on {layer}"
                                             for layer in ["M9", "M8", "M7", "M6"]))
    worst = int(drop.argmax())
    layer, x, y = places[worst]
    where = next((instance for instance, (low_x, low_y, high_x, high_y) in boxes.items()
                  if low_x < x < high_x and low_y < y < high_y), "the top area")
    return drop[worst], (layer, x / units, y / units, where)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top's own M7 to M9 grid.")
    parser.add_argument("--top-def", default="build/flow/gmc_top/final.def")
    parser.add_argument("--partition-def", default="build/flow/{level}/final.def")
    parser.add_argument("--sources", default="signoff/gmc_top.sources.toml")
    parser.add_argument("--slice-report", default="build/signoff/gmc_slice/report.json")
    parser.add_argument("--dist-report", default="build/signoff/gmc_dist/report.json")
    parser.add_argument("--top-report", default="build/signoff/gmc_top/report.json",
                        help="a top power run, whose power_mw less macro and pad power is the top's own")
    options = parser.parse_args()

    try:
        # power of each level
        reports = {"gmc_slice": options.slice_report, "gmc_dist": options.dist_report, "gmc_top": options.top_report}
        power = {level: report_figure(reports[level], "power_mw")[0] for level in PARTITIONS}
        total, macros, pads = report_figure(reports["gmc_top"], "power_mw", "macro_power_mw", "pad_power_mw")
        power["gmc_top"] = total - macros - pads
        for level in [*PARTITIONS, "gmc_top"]:
            print(f"{level}: {power[level]:.2f} mW from {reports[level]}")

        # layout
        top = TopLayout(options.top_def)
        scale = top.units
        boxes, currents = {}, {}
        for instance, (master, x, y, orientation) in sorted(top.components.items()):
            if orientation not in ("N", "FN", "FS", "S"):
                raise InputError(f"{instance}: orientation {orientation} is not handled")
            width, height = partition_size(options.partition_def.format(level=master))
            boxes[instance] = (x, y, x + width, y + height)
            currents[instance] = power[master] / 1e3 / SUPPLY
        masters = sorted(master for master, *_ in top.components.values())
        if masters != ["gmc_dist"] + ["gmc_slice"] * 4:
            raise InputError(f"{top.path} holds {', '.join(masters) or 'no partition'}, not four slices and the hub")

        try:
            sources = tomllib.loads(Path(options.sources).read_text())["power"]["sources"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"{options.sources}: no feed points ({error})")

        limit = SUPPLY * SHARE_PCT / 100
        verdict = "PASS"
        for net in NETS:
            feeds = sources.get(net)
            if not feeds:
                raise InputError(f"{options.sources} has no {net} feed points")
            drop, (layer, x, y, where) = solve_net(top, net, feeds, boxes, currents,
                                                   power["gmc_top"] / 1e3 / SUPPLY)
            passed = drop <= limit
            verdict = verdict if passed else "FAIL"
            print(f"{'pass' if passed else 'fail'} drop/{net}: {drop * 1e3:.2f} mV, {100 * drop / SUPPLY:.3f}% "
                  f"(at most {SHARE_PCT:g}%), on {layer} at ({x:g}, {y:g}) over {where}")
    except InputError as error:
        print(f"FAIL top_ir: {error}")
        return 2

    print(f"{verdict} top_ir: the top's own grid from the M9 feed points to the M6 to M7 vias, "
          f"at most {limit * 1e3:g} mV a net")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
