#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import shutil
import sys
import tomllib

TOP = "gmc_top"
PARTITIONS = {"gmc_slice": 4, "gmc_dist": 1}
SRAMS = {"fakeram_256x128": 32, "fakeram7_64x256": 8}
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


def fail(message):
    print(f"FAIL handoff views: {message}")
    sys.exit(1)


# NETLIST PORTS
# The ports of a module as {bit name: direction}, with the declared widths
# of its buses.
def module_ports(netlist, module=TOP):
    ports = {}
    buses = []
    inside = False
    for line in pathlib.Path(netlist).read_text().splitlines():
        if re.match(rf"^module\s+{module}\b", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        match = PORT_DECLARATION.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            buses.append((name, None, None, direction))
            continue
        high, low = int(high), int(low)
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
        buses.append((name, high, low, direction))
    if not ports:
        fail(f"no ports of {module} in {netlist}")
    return ports, buses


# PORT GROUPS
# The functional port groups of the specification's limits, each with the
# clock of its budget, as a Tcl list.
def port_groups(limits):
    data = tomllib.loads(pathlib.Path(limits).read_text())
    groups = []
    for port in data.get("timing", {}).get("port", []):
        if "func" not in port.get("modes", []):
            continue
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        clock = "reg_clk" if all(name.startswith("reg_") for name in names) else "clk"
        label = "+".join(names)
        if len(label) > 20:
            label = names[0].split("_")[0] + "_*"
        groups.append((label, clock, names))
    if not groups:
        fail(f"no functional port group in {limits}")
    return groups


def command_groups(args):
    words = []
    for label, clock, names in port_groups(args.limits):
        words.append(f"{label} {clock} {{{' '.join(names)}}}")
    print(" ".join(words))


def command_wrapper(args):
    _, buses = module_ports(args.netlist)
    lines = [f"module {TOP}_wrapper ("]
    lines.append("  " + ",\n  ".join(name for name, _, _, _ in buses))
    lines.append(");")
    for name, high, low, direction in buses:
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _, _ in buses)
    lines.append(f"  {TOP} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


# GDS
# The top cell must place every partition copy, and the partitions every
# SRAM. The kit draws no layout for its SRAM macros, so they stay empty cells
# that only name the macro.
def placements(layout, top):
    counts = {top.cell_index(): 1}

    def count(index):
        if index not in counts:
            counts[index] = sum(count(parent.parent_cell_index()) * parent.child_inst().size()
                                for parent in layout.cell(index).each_parent_inst())
        return counts[index]

    return {layout.cell(index).name: count(index) for index in all_children(layout, top)}


def all_children(layout, top):
    found = set()
    stack = [top.cell_index()]
    while stack:
        for child in layout.cell(stack.pop()).each_child_cell():
            if child not in found:
                found.add(child)
                stack.append(child)
    return found


def check_gds(path, width, height):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{path} has top cells {tops}, not {TOP} alone")
    top = layout.cell(TOP)
    counts = placements(layout, top)
    notes = []
    for name, expected in list(PARTITIONS.items()) + list(SRAMS.items()):
        if counts.get(name, 0) != expected:
            fail(f"{path} places {counts.get(name, 0)} of {name}, where {expected} are expected")
    for name in PARTITIONS:
        if layout.cell(name).is_empty():
            fail(f"{name} is empty in {path}")
    empty = [name for name in SRAMS if layout.cell(name).is_empty()]
    box = top.dbbox()
    excess = max(-box.left, -box.bottom, box.right - width, box.top - height)
    if box.left > 0 or box.bottom > 0 or box.right < width or box.top < height:
        fail(f"{path} spans {box}, inside the die of {width} x {height} um")
    notes.append(f"GDS: {counts['gmc_slice']} gmc_slice, {counts['gmc_dist']} gmc_dist, "
                 + ", ".join(f"{counts[name]} {name}" for name in SRAMS) + " placed")
    if empty:
        notes.append("GDS: the SRAM cells " + ", ".join(empty) + " are empty, because the kit has no layout of them")
    notes.append(f"GDS: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                 f"{max(excess, 0) * 1000:.0f} nm beyond the die at most")
    return notes


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", pathlib.Path(path).read_text(), re.M)
    if not match:
        fail(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ASSEMBLY
def command_assemble(args):
    out = pathlib.Path(args.out)
    top = pathlib.Path(args.top)
    partitions = [pathlib.Path(path) for path in args.partition]
    for path in [top / "final.gds", top / "final.v", top / "final.spef"] + \
            [path / name for path in partitions for name in ("final.v", "final.spef")]:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing")
    lef = out / f"{TOP}.lef"
    width, height = lef_size(lef)
    notes = check_gds(top / "final.gds", width, height)
    shutil.copyfile(top / "final.gds", out / f"{TOP}.gds")

    # NETLIST
    # The partitions' routed netlists go ahead of the top's, so that the file
    # holds every module of the block.
    with open(out / f"{TOP}.v", "w") as stream:
        for path in partitions + [top]:
            stream.write(f"// {path.name} routed netlist\n")
            stream.write((path / "final.v").read_text())
    module_ports(out / f"{TOP}.v")

    # PARASITICS
    # One set of RC rules serves every corner, so each level has one SPEF.
    shutil.copyfile(top / "final.spef", out / f"{TOP}.spef")
    for path in partitions:
        name = re.sub(r"-revB$", "", path.name)
        shutil.copyfile(path / "final.spef", out / f"{name}.spef")

    # CONSTRAINTS
    for sdc in args.sdc:
        shutil.copyfile(sdc, out / pathlib.Path(sdc).name)

    # MANIFEST
    lines = [f"{TOP} revision {args.revision}, views of the layout in {top}", ""]
    lines += notes
    lines += [
        f"LEF: {width} x {height} um, obstructions on the routing layers, supply pins on the M8 and M9 stripes",
        "Liberty: one view a corner (slow, typical, fast), each written with that corner alone and without a driving cell",
        "SPEF: one extraction a level, which serves every corner, since the kit has one set of RC rules",
        "SDC: gmc_top.MODE.sdc are the sign-off constraints as written. They source /opt/signoff/sdc.tcl of the",
        "     sign-off installation, whose at_mean_arrival sets the port budgets against the mean clock arrival at",
        "     the block's registers. gmc_top.MODE.CORNER.sdc are the same constraints resolved on this layout at",
        "     each corner, with that reference register named, and need no other file.",
        "",
    ]
    for path in sorted(out.iterdir()):
        if path.is_file() and path.name != "MANIFEST.txt" and not path.name.endswith(".inputs"):
            lines.append(f"{digest(path)}  {path.stat().st_size:>11}  {path.name}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(notes))


def command_check_gds(args):
    print("\n".join(check_gds(args.gds, *lef_size(args.lef))))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups")
    groups.add_argument("--limits", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    assemble = commands.add_parser("assemble")
    assemble.add_argument("--out", required=True)
    assemble.add_argument("--revision", required=True)
    assemble.add_argument("--top", required=True)
    assemble.add_argument("--partition", action="append", required=True)
    assemble.add_argument("--sdc", action="append", required=True)
    check = commands.add_parser("check-gds")
    check.add_argument("--gds", required=True)
    check.add_argument("--lef", required=True)
    args = parser.parse_args()
    commands = {"groups": command_groups, "wrapper": command_wrapper, "assemble": command_assemble,
                "check-gds": command_check_gds}
    commands[args.command](args)


if __name__ == "__main__":
    main()
