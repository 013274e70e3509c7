#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# PLAN RULES
BUMP_PITCH = 40.0              # um between one rail's feed points, both ways
SITE_GAP_MOST = 20.0           # um between M7 via sites along a partition strap
NETS = ["VDD", "VSS"]
PARTITIONS = ["gmc_slice", "gmc_dist"]
# The slices mirrored alike in x see the same sites, since the M7 straps run the full height. The east pair (MY and
# R180) has one VDD site fewer a strap and the longest strap end, at its outer edge under a data macro, so its sites
# stand for all four copies.
SLICE_COPY = "u_slice1"

# Each revision's layouts and the names of its configurations.
REVISIONS = {"A": {"layout": "", "config": ""}, "B": {"layout": "-revB", "config": "_b"}}


class SourceError(Exception):
    pass


# DEF READING
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.components = {}
        self.cut_pairs = {}
        self.stripes = defaultdict(list)
        self.vias = defaultdict(list)
        section = None
        net = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = tuple(numbers[:4])
            elif section == "VIAS":
                self.read_via(line)
            elif section == "COMPONENTS":
                self.read_component(line)
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match[1]
                if net in NETS:
                    self.read_shape(net, line)
        if self.die is None:
            raise SourceError(f"{path} has no DIEAREA")

    def read_via(self, line):
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            return
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
        metals = {layers[1], layers[2]} if layers else set(re.findall(r"\+ RECT (M\d+)", line))
        if metals == {"M6", "M7"}:
            self.cut_pairs[match[1]] = "M6_M7"

    def read_component(self, line):
        match = re.search(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match:
            self.components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])

    def read_shape(self, net, line):
        match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (.*)", line)
        if not match:
            return
        layer, width, x, y, rest = match[1], int(match[2]), int(match[3]), int(match[4]), match[5]
        end = re.match(r"\( (\S+) (\S+) \)", rest)
        if end and width > 0:
            x2 = x if end[1] == "*" else int(end[1])
            y2 = y if end[2] == "*" else int(end[2])
            self.stripes[(net, layer)].append((min(x, x2), min(y, y2), max(x, x2), max(y, y2), width))
        elif not end and rest.split()[0] in self.cut_pairs:
            self.vias[net].append((x, y))

    def size(self):
        return self.die[2] - self.die[0], self.die[3] - self.die[1]


# TOP FEED POINTS
def top_sources(top):
    width, height = top.size()
    step = BUMP_PITCH / 2 * top.units
    # Every position of the field that lies on the die takes a point, so that each rail has points within about 30 um
    # of every edge. One column and one row fewer leave one rail up to 40 um short of two edges.
    columns = int(width // step) + 1
    rows = int(height // step) + 1
    first_x = (width - (columns - 1) * step) / 2
    first_y = (height - (rows - 1) * step) / 2
    sources = {}
    for parity, net in enumerate(NETS):
        straps = [stripe for stripe in top.stripes[(net, "M9")] if stripe[0] == stripe[2]]
        if not straps:
            raise SourceError(f"{top.path} has no M9 straps on {net}")
        points = []
        for column in range(parity, columns, 2):
            target = first_x + column * step
            strap = min(straps, key=lambda stripe: abs(stripe[0] - target))
            if abs(strap[0] - target) > step / 2:
                raise SourceError(f"no {net} M9 strap within {step / 2 / top.units:g} um of x = {target / top.units:g} um")
            for row in range(parity, rows, 2):
                y = first_y + row * step
                if not strap[1] <= y <= strap[3]:
                    raise SourceError(f"the {net} M9 strap at x = {strap[0] / top.units:g} um "
                                      f"does not reach y = {y / top.units:g} um")
                points.append((strap[0], round(y)))
        sources[net] = points
    return sources


# PARTITION VIA SITES
def to_partition(placement, size, x, y):
    _, origin_x, origin_y, orientation = placement
    width, height = size
    if orientation not in ("N", "FN", "FS", "S"):
        raise SourceError(f"orientation {orientation} is not handled")
    x, y = x - origin_x, y - origin_y
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return x, y


def partition_sources(top, partition, instance):
    if instance not in top.components:
        raise SourceError(f"{top.path} has no instance {instance}")
    placement = top.components[instance]
    scale = partition.units / top.units
    width, height = (value / scale for value in partition.size())
    low_x, low_y = placement[1], placement[2]
    sources = {}
    for net in NETS:
        straps = [stripe for stripe in partition.stripes[(net, "M6")] if stripe[1] == stripe[3]]
        if not straps:
            raise SourceError(f"{partition.path} has no M6 straps on {net}")
        sites = defaultdict(list)
        for x, y in top.vias[net]:
            if not (low_x < x < low_x + width and low_y < y < low_y + height):
                continue
            local_x, local_y = (round(value * scale) for value in to_partition(placement, (width, height), x, y))
            strap = next((stripe for stripe in straps if stripe[1] == local_y and stripe[0] <= local_x <= stripe[2]), None)
            if strap is None:
                raise SourceError(f"{instance}: the {net} via at ({x / top.units:g}, {y / top.units:g}) lands on no M6 strap of the partition")
            sites[strap].append(local_x)
        gap, end = check_gaps(partition, instance, net, straps, sites)
        print(f"{instance} {net}: via sites up to {gap:g} um apart, strap ends up to {end:g} um beyond the last site")
        sources[net] = sorted((x, strap[1]) for strap, columns in sites.items() for x in columns)
    return sources


def check_gaps(partition, instance, net, straps, sites):
    """The largest gap between via sites and the longest strap end beyond the last site, in um."""
    largest_gap = largest_end = 0
    for strap in straps:
        columns = sorted(sites.get(strap, []))
        if not columns:
            raise SourceError(f"{instance}: the {net} M6 strap at y = {strap[1] / partition.units:g} um has no M7 via")
        gaps = [right - left for left, right in zip(columns, columns[1:])]
        largest_gap = max([largest_gap, *gaps])
        largest_end = max(largest_end, columns[0] - strap[0], strap[2] - columns[-1])
        if largest_gap > SITE_GAP_MOST * partition.units:
            raise SourceError(f"{instance}: the {net} M7 vias on the M6 strap at y = {strap[1] / partition.units:g} um "
                              f"are {largest_gap / partition.units:g} um apart, more than {SITE_GAP_MOST:g}")
    return largest_gap / partition.units, largest_end / partition.units


# OUTPUT
def write_sources(path, sources, layer, units, origin):
    lines = [f"# Generated by scripts/power_sources.py from {origin}. Do not edit.", "", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x / units:g}, {y / units:g}],' for x, y in sources[net]]
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{path}: {', '.join(f'{len(sources[net])} {net}' for net in NETS)} points on {layer}")


def main():
    parser = argparse.ArgumentParser(description="Writes each level's power.sources for the IR check.")
    parser.add_argument("--top-def", default="build/flow/gmc_top{layout}/final.def")
    parser.add_argument("--partition-def", default="build/flow/{level}{layout}/final.def")
    parser.add_argument("--slice-copy", default=SLICE_COPY)
    parser.add_argument("--levels", nargs="+", default=["gmc_top", *PARTITIONS])
    parser.add_argument("--revisions", nargs="+", default=list(REVISIONS), choices=list(REVISIONS))
    parser.add_argument("--out", default="signoff")
    args = parser.parse_args()

    try:
        for revision in args.revisions:
            names = REVISIONS[revision]
            top_def = args.top_def.format(**names)
            top = Layout(top_def)
            for level in args.levels:
                path = Path(args.out) / f"{level}{names['config']}.sources.toml"
                if level == "gmc_top":
                    write_sources(path, top_sources(top), "M9", top.units, top_def)
                    continue
                instance = args.slice_copy if level == "gmc_slice" else "u_dist"
                partition_def = args.partition_def.format(level=level, **names)
                partition = Layout(partition_def)
                origin = f"{partition_def} and the M7 vias over {instance} in {top_def}"
                write_sources(path, partition_sources(top, partition, instance), "M6", partition.units, origin)
    except (OSError, SourceError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
