#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# PLAN RULES
ASPECT = 1.6
STRIP_SHARE = 0.08
CHANNEL_MOST = 12.0
BAND_LEAST = 45.0
UTILIZATION = {"A": 60.0, "B": 65.0}
UTILIZATION_TOLERANCE = 1.5
M7_PITCH_MOST = 20.0
LAYERS_MOST = {"gmc_slice": 6, "gmc_dist": 6, "gmc_top": 7}
TOP_ORIENTATION = {"u_slice0": "N", "u_slice1": "FN", "u_slice2": "FS", "u_slice3": "S", "u_dist": "N"}
SRAM_ORIENTATIONS = {"N", "FN", "S", "FS"}
HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
BANKS = 8
CLIENTS = 8
BANK_SIGNALS = re.compile(r"^(breq_\w+|ret_\w+|credit_return|hit_\w+)$")
CLIENT_SIGNALS = re.compile(r"^(cli_\w+|rsp_\w+)$")
SCAN_TWIN = re.compile(r"^DFF([HL])QN?x(\d)_(ASAP7_75t_\w+)$")
LEVELS = ["gmc_slice", "gmc_dist", "gmc_top"]
CHAINS = {"gmc_slice": {"clk": 8}, "gmc_dist": {"clk": 8}, "gmc_top": {"clk": 4, "reg_clk": 1}}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, level, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {detail}")
        if not passed:
            self.failed += 1


# LEF AND SETTINGS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and words[:1] == ["PITCH"]:
            pitches.setdefault(layer, float(words[1]))
    return pitches


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        shared = re.match(r"^\s*source\s+\[file dirname \[info script\]\]/(\S+)", line)
        if shared:
            values.update(read_settings(Path(path).parent / shared.group(1)))
        match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def abstract_layers(path):
    layers = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*LAYER\s+(M\d)\s*;", line)
        if match:
            layers.add(match.group(1))
    return layers


# DEF
class Design:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.special = defaultdict(list)
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(value) / self.dbu for value in box.groups())
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, float(x) / self.dbu, float(y) / self.dbu, orient)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[match.group(1)] = (match.group(2), "UNPLACED", 0.0, 0.0, "N")
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            if "+ SPECIAL" in entry:
                continue
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if name and layer and place:
                self.pins[name.group(1)] = (layer.group(1), float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
                if shape:
                    self.pin_shapes[name.group(1)] = tuple(float(value) / self.dbu for value in shape.groups())
            elif name:
                self.pins[name.group(1)] = None
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        if section:
            for net in section.group(1).split(";"):
                net_name = re.search(r"-\s+(\S+)", net)
                for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)", net):
                    coords = re.findall(r"\( (\S+) (\S+)", points)
                    self.special[layer].append((net_name.group(1), int(width) / self.dbu, coords))

    def box(self, name, sizes):
        master, status, x, y, orient = self.components[name]
        width, height = sizes[master]
        if orient in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return (x, y, x + width, y + height)

    def edge(self, x, y):
        x_low, y_low, x_high, y_high = self.die
        distances = {"left": abs(x - x_low), "right": abs(x - x_high), "bottom": abs(y - y_low), "top": abs(y - y_high)}
        return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# UTILIZATION AT THE START OF PLACEMENT
def check_utilization(report, level, revision, design, sizes, margin):
    x_low, y_low, x_high, y_high = design.die
    core = (x_low + margin, y_low + margin, x_high - margin, y_high - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    plain_flops = 0
    for name, (master, status, x, y, orient) in design.components.items():
        if master not in sizes:
            report.item(level, "utilization", False, f"no LEF size for {master}")
            return
        width, height = sizes[master]
        if master.startswith(("gmc_", "fakeram")):
            box = design.box(name, sizes)
            clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
            if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
                macro_area += (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])
            continue
        if master.startswith("TAPCELL"):
            continue
        cell_area += width * height
        twin = SCAN_TWIN.match(master)
        if twin:
            plain_flops += 1
            twin_name = f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}"
            if twin_name in sizes:
                width, height = sizes[twin_name]
        scan_area += width * height
    free = core_area - macro_area
    measured = 100 * cell_area / free
    judged = 100 * scan_area / free
    detail = f"{measured:.1f}% ({cell_area:.0f} of {free:.0f} um2 free of macros)"
    if plain_flops:
        detail += f", {plain_flops} flops still without scan, {judged:.1f}% after scan"
    if level == "gmc_top":
        report.item(level, "utilization", True, detail + ", no target at the top")
        return
    target = UTILIZATION[revision]
    report.item(level, "utilization", abs(judged - target) <= UTILIZATION_TOLERANCE,
                f"{detail}, target {target:.0f}% within {UTILIZATION_TOLERANCE}")


# PINS
def expected_edge(level, name, widths):
    port, bit = pin_bit(name)
    if level == "gmc_top":
        if re.match(r"^(tri|sta)\d_", port):
            return "top", VERTICAL
        if re.match(r"^umm\d_", port):
            return "right", HORIZONTAL
        if re.match(r"^(fill|miss)_", port):
            return "bottom", VERTICAL
        return "left", HORIZONTAL
    if level == "gmc_dist":
        if CLIENT_SIGNALS.match(port):
            client = bit // (widths[port] // CLIENTS)
            return ("top", VERTICAL) if client < 6 else ("right", HORIZONTAL)
        if BANK_SIGNALS.match(port):
            slice_index = bit // (widths[port] // BANKS) // 2
            return ("left" if slice_index in (0, 2) else "right"), HORIZONTAL
        if port == "quota":
            return "left", HORIZONTAL
        return "bottom", VERTICAL
    if port == "quota":
        return "bottom", VERTICAL
    return "right", HORIZONTAL


def check_pins(report, level, design, pitches):
    widths = defaultdict(int)
    for name in design.pins:
        widths[pin_bit(name)[0]] += 1
    unplaced = [name for name, pin in design.pins.items() if pin is None]
    report.item(level, "pins placed", not unplaced, f"{len(design.pins) - len(unplaced)} of {len(design.pins)}")
    wrong = []
    by_edge = defaultdict(list)
    for name, pin in design.pins.items():
        if pin is None:
            continue
        layer, x, y = pin
        edge = design.edge(x, y)
        want_edge, want_layers = expected_edge(level, name, widths)
        if edge != want_edge or layer not in want_layers or int(layer[1:]) > LAYERS_MOST[level]:
            wrong.append(f"{name} on {edge} {layer}")
        by_edge[edge].append((layer, x if edge in ("top", "bottom") else y))
    report.item(level, "pin edges and layers", not wrong,
                f"{len(wrong)} misplaced" + (f", first {wrong[:3]}" if wrong else ", every group on its edge"))

    # Pins on one layer of one edge stand at least two tracks apart, and no
    # edge holds more pins than two-track slots over the stretch they use.
    for edge in ("top", "right", "bottom", "left"):
        pins = by_edge.get(edge, [])
        if not pins:
            continue
        close = 0
        slots = 0
        layers = defaultdict(list)
        for layer, position in pins:
            layers[layer].append(position)
        for layer, positions in layers.items():
            positions.sort()
            step = 2 * pitches[layer] - 1e-6
            close += sum(1 for a, b in zip(positions, positions[1:]) if b - a < step)
            slots += int((positions[-1] - positions[0]) / (2 * pitches[layer])) + 1
        report.item(level, f"pin slots {edge}", close == 0 and len(pins) <= slots,
                    f"{len(pins)} pins in {slots} two-track slots on {','.join(sorted(layers))}, {close} closer than two tracks")


# SRAMS
def check_srams(report, level, design, sizes, settings, geometry):
    halo = float(settings["macro_halo"])
    channel = float(geometry["channel_least"])
    srams = [name for name, component in design.components.items() if component[0].startswith("fakeram")]
    report.item(level, "sram count", len(srams) == 10, f"{len(srams)} SRAMs")
    boxes = {name: design.box(name, sizes) for name in srams}
    bad = []
    for name in srams:
        master, status, x, y, orient = design.components[name]
        box = boxes[name]
        if orient not in SRAM_ORIENTATIONS or status not in ("FIXED", "FIRM"):
            bad.append(f"{name} {orient} {status}")
            continue
        # The kit's SRAMs have every pin on their west edge in R0.
        if orient in ("N", "FS"):
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        facing = [other for other in srams if other != name and overlap(front, boxes[other])]
        inside = box[0] >= design.die[0] and box[1] >= design.die[1] and box[2] <= design.die[2] and box[3] <= design.die[3]
        if facing or not inside or front[0] < design.die[0] or front[2] > design.die[2]:
            bad.append(f"{name} {orient} faces {facing or 'the edge'}")
    report.item(level, "sram orientation", not bad,
                f"pins of every SRAM face a logic channel of {channel} um" if not bad else "; ".join(bad[:4]))
    return [(boxes[name], halo) for name in srams]


# TOP PARTITIONS
def check_partitions(report, design, sizes, revision, die_width_a):
    boxes = {}
    for name, orient in TOP_ORIENTATION.items():
        if name not in design.components:
            report.item("gmc_top", "partitions", False, f"{name} is missing")
            return None
        boxes[name] = design.box(name, sizes)
        got = design.components[name][4]
        report.item("gmc_top", f"orientation {name}", got == orient, f"{got}, plan {orient}")
    x_low, y_low, x_high, y_high = design.die
    strip_low = die_width_a * (1 - STRIP_SHARE)
    inside = [name for name, box in boxes.items() if box[2] > strip_low + 1e-3]
    report.item("gmc_top", "eastern strip", not inside,
                f"partitions end by x {max(box[2] for box in boxes.values()):.2f}, strip starts at {strip_low:.2f}")
    hub = boxes["u_dist"]
    for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
        box = boxes[name]
        gap = hub[0] - box[2] if box[2] <= hub[0] else box[0] - hub[2]
        faces = min(box[3], hub[3]) - max(box[1], hub[1])
        report.item("gmc_top", f"channel {name}", 0 < gap <= CHANNEL_MOST and faces > 0,
                    f"{gap:.3f} um to the hub, facing it over {faces:.2f} um")
    band = min(boxes["u_slice0"][1], boxes["u_slice1"][1]) - max(boxes["u_slice2"][3], boxes["u_slice3"][3])
    report.item("gmc_top", "band", band >= BAND_LEAST, f"{band:.3f} um between the slice rows")
    corners = (abs(boxes["u_slice0"][0] - x_low) < 0.01 and abs(boxes["u_slice0"][3] - y_high) < 0.5
               and abs(boxes["u_slice2"][0] - x_low) < 0.01 and abs(boxes["u_slice2"][1] - y_low) < 0.5)
    report.item("gmc_top", "slices at the west corners", corners, "u_slice0 north-west, u_slice2 south-west")
    if revision == "A":
        aspect = (x_high - x_low) / (y_high - y_low)
        report.item("gmc_top", "aspect", abs(aspect - ASPECT) < 0.01, f"{aspect:.3f}:1")
    return boxes


def check_top_pins(report, design, boxes, revision, die_width_a, other):
    hub = boxes["u_dist"]
    band = (max(boxes["u_slice2"][3], boxes["u_slice3"][3]), min(boxes["u_slice0"][1], boxes["u_slice1"][1]))
    bad = []
    for name, pin in design.pins.items():
        if pin is None:
            continue
        layer, x, y = pin
        edge = design.edge(x, y)
        if edge == "top" and not hub[0] <= x <= hub[2]:
            bad.append(f"{name} outside the hub span")
        if edge == "bottom" and not hub[0] - CHANNEL_MOST <= x <= hub[2] + CHANNEL_MOST:
            bad.append(f"{name} not below the hub")
        if edge in ("left", "right") and not band[0] <= y <= band[1]:
            bad.append(f"{name} outside the band")
    bad += pins_in_strip(design, die_width_a)
    report.item("gmc_top", "pin spans", not bad,
                "north over the hub, south below it, east and west in the band, none in the strip" if not bad else "; ".join(bad[:4]))
    if other is None:
        report.item("gmc_top", "pins of both revisions", False, "the other revision's top floorplan is missing")
        return
    check_revision_pins(report, design, other)


# The strip is judged on the pin shapes, so that a pin may not reach into it.
def pins_in_strip(design, die_width_a):
    strip_low = die_width_a * (1 - STRIP_SHARE)
    inside = []
    for name, pin in design.pins.items():
        if pin is None:
            continue
        layer, x, y = pin
        shape = design.pin_shapes.get(name)
        if shape is None:
            inside.append(f"{name} without a shape")
        elif design.edge(x, y) != "right" and x + shape[2] > strip_low:
            inside.append(f"{name} in the eastern strip")
    return inside


def same_shape(design, other, name):
    shape = design.pin_shapes.get(name)
    return shape is not None and shape == other.pin_shapes.get(name)


# North, south and west pins keep their place and shape in both revisions.
# East pins move with the east edge and keep their layer, shape, height and
# order along the edge.
def check_revision_pins(report, design, other):
    names = {name for name, pin in design.pins.items() if pin is not None}
    their_names = {name for name, pin in other.pins.items() if pin is not None}
    missing = sorted(their_names - names) + sorted(names - their_names)
    report.item("gmc_top", "pin names of both revisions", not missing,
                f"{len(names)} placed pins in both" if not missing else f"{len(missing)} placed in one revision only, first {missing[:3]}")

    moved = []
    east = []
    for name in sorted(names & their_names):
        pin, theirs = design.pins[name], other.pins[name]
        edge, their_edge = design.edge(pin[1], pin[2]), other.edge(theirs[1], theirs[2])
        if edge == "right" and their_edge == "right":
            east.append(name)
            continue
        if edge == "right" or their_edge == "right":
            moved.append(f"{name} on the {edge} edge, {their_edge} in the other revision")
        elif pin != theirs or not same_shape(design, other, name):
            moved.append(f"{name} moved")
    report.item("gmc_top", "north, south and west pins", not moved,
                "every one keeps its layer, coordinates and shape" if not moved else "; ".join(moved[:4]))

    changed = []
    off_edge = []
    for name in east:
        pin, theirs = design.pins[name], other.pins[name]
        if pin[0] != theirs[0] or abs(pin[2] - theirs[2]) > 1e-3 or not same_shape(design, other, name):
            changed.append(f"{name} {theirs[0]} at y {theirs[2]:.3f} now {pin[0]} at y {pin[2]:.3f}")
        inset = design.die[2] - pin[1]
        their_inset = other.die[2] - theirs[1]
        if abs(inset - their_inset) > 1e-3:
            off_edge.append(f"{name} {inset:.3f} um inside the edge, {their_inset:.3f} in the other revision")
    report.item("gmc_top", "east pin layers and heights", not changed,
                f"{len(east)} east pins keep their layer, shape and height" if not changed else "; ".join(changed[:4]))
    report.item("gmc_top", "east pins on the edge", not off_edge,
                f"{len(east)} east pins move with the east edge" if not off_edge else "; ".join(off_edge[:4]))

    order, their_order = (sorted(east, key=lambda name: (layout.pins[name][2], layout.pins[name][0], name))
                          for layout in (design, other))
    first = next((index for index, (a, b) in enumerate(zip(order, their_order)) if a != b), None)
    report.item("gmc_top", "east pin order", first is None,
                f"{len(order)} east pins in the same order from south to north" if first is None
                else f"position {first} holds {order[first]}, {their_order[first]} in the other revision")


# ACROSS THE LEVELS
# A slice's bank pins and the hub's pins for the same bank must line up
# across the channel, and the north die pins must keep the hub's order.
def to_top(component, width, height, x, y):
    master, status, left, bottom, orient = component
    flipped_x = orient in ("FN", "S")
    flipped_y = orient in ("FS", "S")
    return (left + (width - x if flipped_x else x), bottom + (height - y if flipped_y else y))


def check_faces(report, slice_design, hub_design, top):
    width, height = slice_design.die[2], slice_design.die[3]
    hub = top.components["u_dist"]
    widths = defaultdict(int)
    for name in slice_design.pins:
        widths[pin_bit(name)[0]] += 1
    worst = 0.0
    missing = 0
    for index in range(4):
        component = top.components[f"u_slice{index}"]
        for name, pin in slice_design.pins.items():
            port, bit = pin_bit(name)
            if pin is None or not BANK_SIGNALS.match(port):
                continue
            per_bank = widths[port] // 2
            hub_pin = hub_design.pins.get(f"{port}[{(2 * index + bit // per_bank) * per_bank + bit % per_bank}]")
            if hub_pin is None:
                missing += 1
                continue
            x, y = to_top(component, width, height, pin[1], pin[2])
            worst = max(worst, abs(y - (hub[3] + hub_pin[2])))
    report.item("gmc_top", "bank faces", worst <= 1.0 and missing == 0,
                f"slice and hub pins of one bank differ by {worst:.3f} um across the channel, {missing} without a partner")


def check_north_order(report, hub_design, top):
    names = ["tri0", "tri1", "tri2", "tri3", "sta0", "sta1"]
    kinds = {"cli_valid": "req_valid", "cli_ready": "req_ready", "cli_addr": "req_addr", "cli_id": "req_id",
             "cli_class": "req_class", "rsp_valid": "rsp_valid", "rsp_id": "rsp_id", "rsp_data": "rsp_data"}
    widths = defaultdict(int)
    for name in hub_design.pins:
        widths[pin_bit(name)[0]] += 1
    pairs = []
    for name, pin in hub_design.pins.items():
        port, bit = pin_bit(name)
        if pin is None or port not in kinds:
            continue
        per_client = widths[port] // CLIENTS
        client = bit // per_client
        if client >= len(names):
            continue
        top_name = f"{names[client]}_{kinds[port]}"
        if per_client > 1:
            top_name += f"[{bit % per_client}]"
        top_pin = top.pins.get(top_name)
        if top_pin is None:
            report.item("gmc_top", "north order", False, f"{top_name} has no die pin")
            return
        pairs.append((pin[1], top_pin[1]))
    pairs.sort()
    inversions = sum(1 for a, b in zip(pairs, pairs[1:]) if b[1] < a[1])
    report.item("gmc_top", "north order", inversions == 0, f"{len(pairs)} north pins, {inversions} out of the hub's order")


# KEEP-OUTS
def check_keepouts(report, level, placed, sizes, keepouts):
    bins = defaultdict(list)
    step = 20.0
    for box, halo in keepouts:
        reach = halo - 0.001
        grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        for i in range(int(grown[0] // step), int(grown[2] // step) + 1):
            for j in range(int(grown[1] // step), int(grown[3] // step) + 1):
                bins[(i, j)].append(grown)
    inside = []
    unplaced = []
    for name, (master, status, x, y, orient) in placed.components.items():
        if master.startswith(("gmc_", "fakeram")):
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        for grown in bins.get((int(x // step), int(y // step)), []):
            if overlap(box, grown):
                inside.append(name)
                break
    report.item(level, "cells placed", not unplaced, f"{len(unplaced)} unplaced")
    report.item(level, "keep-outs", not inside, f"{len(inside)} cells inside a halo" + (f", first {inside[:3]}" if inside else ""))


# SCAN CHAINS
# Each chain runs on one clock, and a level has the plan's number of chains
# on each clock, of lengths within 10% of each other.
def check_chains(report, level, path):
    if not path.exists():
        report.item(level, "scan chains", False, f"{path} is missing")
        return
    lengths = defaultdict(list)
    for line in path.read_text().splitlines()[1:]:
        words = line.split()
        if not words:
            break
        lengths[words[1]].append(int(words[2]))
    counts = {clock: len(values) for clock, values in lengths.items()}
    balanced = all(max(values) <= 1.1 * min(values) for values in lengths.values())
    report.item(level, "scan chains", counts == CHAINS[level] and balanced,
                ", ".join(f"{count} on {clock} ({min(lengths[clock])} to {max(lengths[clock])} flops)"
                          for clock, count in sorted(counts.items())) + f", plan {CHAINS[level]}")


# ROUTING AND POWER LAYERS
def check_layers(report, level, settings, design, abstract_dir):
    highest = max(int(layer[1:]) for layer in re.findall(r"M\d", settings["signal_layers"] + settings["clock_layers"]))
    report.item(level, "routing layers", highest == LAYERS_MOST[level],
                f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, plan up to M{LAYERS_MOST[level]}")
    supply = sorted(design.special, key=lambda layer: int(layer[1:]))
    if level != "gmc_top":
        report.item(level, "supply layers", supply and supply[-1] == "M6", f"straps on {','.join(supply)}, pins on M6")
        abstract = Path(abstract_dir) / f"{level}.lef"
        if abstract.exists():
            used = abstract_layers(abstract)
            report.item(level, "abstract layers", max(int(layer[1:]) for layer in used) <= 6, f"{','.join(sorted(used))}")
        return
    report.item(level, "supply layers", {"M7", "M8", "M9"} <= set(supply), f"straps on {','.join(supply)}")
    for net in sorted({net for net, width, coords in design.special.get("M7", [])}):
        xs = sorted({float(coords[0][0]) / design.dbu for name, width, coords in design.special["M7"] if name == net})
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        widest = max(gaps) if gaps else float("inf")
        report.item(level, f"M7 pitch {net}", widest <= M7_PITCH_MOST, f"{len(xs)} straps, widest gap {widest:.2f} um")


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplans and flow settings to the plan.")
    parser.add_argument("--revision", default="A", choices=["A", "B"])
    parser.add_argument("--flow-root", required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--unplaced", action="store_true", help="judge floorplans before placement")
    parser.add_argument("--top-def", help="the top's floorplan DEF in place of the revision's own")
    arguments = parser.parse_args()

    report = Report()
    root = Path(arguments.flow_root)
    suffix = "-revB" if arguments.revision == "B" else ""
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    project = Path(__file__).resolve().parent.parent
    geometry = read_settings(project / "flow/common/geometry.tcl")
    lefs = [platform / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef")]
    abstract_dir = root / f"abstract{suffix}"
    lefs += [path for path in (abstract_dir / "gmc_slice.lef", abstract_dir / "gmc_dist.lef") if path.exists()]
    sizes = read_lef_sizes(lefs)
    pitches = read_pitches(lefs[0])

    # Revision A's die sets the strip in both revisions.
    die_width_a = None
    top_a = root / "gmc_top" / "4_pdn.def"
    if top_a.exists():
        die_width_a = Design(top_a).die[2]

    def floorplan(level):
        if level == "gmc_top" and arguments.top_def:
            return Path(arguments.top_def)
        return root / f"{level}{suffix}" / "4_pdn.def"

    for level in arguments.levels:
        level_dir = root / f"{level}{suffix}"
        start = floorplan(level)
        placed = level_dir / "5_place.def"
        settings_path = project / "flow" / level / "settings.tcl"
        if not start.exists():
            report.item(level, "floorplan", False, f"{start} is missing")
            continue
        settings = read_settings(settings_path)
        design = Design(start)
        margin = 0.0 if level == "gmc_top" else float(geometry["partition_margin"])
        check_utilization(report, level, arguments.revision, design, sizes, margin)
        check_pins(report, level, design, pitches)
        check_layers(report, level, settings, design, abstract_dir)
        keepouts = []
        if level == "gmc_slice":
            keepouts = check_srams(report, level, design, sizes, settings, geometry)
        if level == "gmc_top":
            if die_width_a is None:
                report.item(level, "revision A die", False, f"{top_a} is missing")
                continue
            boxes = check_partitions(report, design, sizes, arguments.revision, die_width_a)
            if boxes:
                other_path = root / ("gmc_top" if arguments.revision == "B" else "gmc_top-revB") / "4_pdn.def"
                other = Design(other_path) if other_path.exists() else None
                check_top_pins(report, design, boxes, arguments.revision, die_width_a, other)
                keepouts = [(box, float(settings["partition_halo"])) for box in boxes.values()]
        if arguments.unplaced:
            print(f"NOT RUN {level} keep-outs and placement: floorplan only")
        elif not placed.exists():
            report.item(level, "placement", False, f"{placed} is missing")
        else:
            check_keepouts(report, level, Design(placed), sizes, keepouts)
            check_chains(report, level, level_dir / "scan_chains.rpt")

    if "gmc_top" in arguments.levels:
        paths = [floorplan(level) for level in LEVELS]
        if all(path.exists() for path in paths):
            slice_design, hub_design, top = (Design(path) for path in paths)
            check_faces(report, slice_design, hub_design, top)
            check_north_order(report, hub_design, top)
        else:
            report.item("gmc_top", "across the levels", False, "a level's floorplan is missing")

    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'} revision {arguments.revision}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
