#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tomllib
from pathlib import Path

# BLOCK
# Copies of each level in the whole block. A partition's power comes from its own run, which measures the copy
# that its design file names, and stands for every copy.
COPIES = {"gmc_top": 1, "gmc_slice": 4, "gmc_dist": 1}
WINDOWS = {
    "workload": ["-D", "power_run=test=workload", "-D", "power_from=workload_start_ns", "-D", "power_to=workload_end_ns"],
    "idle": ["-D", "power_run=test=idle", "-D", "power_from=idle_start_ns", "-D", "power_to=idle_end_ns"],
}
# Figures that are not standard-cell power.
EXCLUDED = ["macro_power_mw", "pad_power_mw"]


class CheckError(Exception):
    pass


# REVISIONS
# Revision B's configurations and layouts carry their own names, and each configuration must name the layout of
# its revision, or the check would measure the other one.
CONFIG_SUFFIX = {"A": "", "B": "_b"}
FLOW_SUFFIX = {"A": "", "B": "-revB"}


def configuration(level, revision):
    return Path(f"signoff/{level}{CONFIG_SUFFIX[revision]}.toml")


def final_layout(level, revision, flow_root):
    config = configuration(level, revision)
    if not config.is_file():
        raise CheckError(f"{config} is missing")
    layout = flow_root / f"{level}{FLOW_SUFFIX[revision]}" / "final.def"
    if not layout.is_file():
        raise CheckError(f"{level} has no final layout ({layout})")
    try:
        settings = tomllib.loads(config.read_text())
        named = settings["files"]["def"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{config} names no layout ({error})")
    if Path(named).resolve() != layout.resolve():
        raise CheckError(f"{config} names {named}, not revision {revision}'s layout {layout}")

    # The top's power run takes each partition's power from the report that its macro entry names. A missing
    # report fails that run only after its simulation, so it is caught here.
    for macro in settings.get("macro", []):
        report = macro.get("report")
        if report and not Path(report).is_file():
            raise CheckError(f"{config} takes {macro.get('name')}'s power from {report}, which does not exist yet")
    return config


def run_power(config, level, window, out, jobs):
    folder = out / f"{level}-{window}"
    command = ["signoff", "run", str(config), "--only", "power", "-j", str(jobs), "--out", str(folder)]
    command += WINDOWS[window]
    print(" ".join(command), flush=True)
    with open(out / f"{level}-{window}.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    try:
        return read_power(folder)
    except CheckError:
        for line in open(out / f"{level}-{window}.log"):
            if line.lstrip().lower().startswith("error"):
                print(line.rstrip())
        raise


def read_power(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    content = json.loads(report.read_text())
    check = content.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        failed = [item.get("text", "") for item in (check or {}).get("items", []) if item.get("status") != "pass"]
        raise CheckError(f"{report}: the power check did not pass ({'; '.join(failed) or 'not run'})")
    figures = find_figures(content)
    if "power_mw" not in figures:
        raise CheckError(f"{report} gives no power_mw")
    total = float(figures["power_mw"])
    excluded = sum(float(figures.get(name) or 0.0) for name in EXCLUDED)
    window = figures.get("workload_ns")
    return total - excluded, total, window


def find_figures(report):
    figures = report.get("figures")
    if isinstance(figures, dict):
        return {name: (value.get("value") if isinstance(value, dict) else value) for name, value in figures.items()}
    raise CheckError("report.json has no figures table")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power of the whole block against full load.")
    parser.add_argument("--out", default="build/checks/idle_power", type=Path)
    parser.add_argument("--revision", choices=sorted(CONFIG_SUFFIX), default="A")
    parser.add_argument("--flow-root", default="build/flow", type=Path)
    parser.add_argument("--levels", nargs="+", default=list(COPIES))
    parser.add_argument("--share-most", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--reuse", action="store_true", help="read the reports of earlier runs instead of running")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    totals = {"workload": 0.0, "idle": 0.0}
    rows = []
    try:
        configs = {level: final_layout(level, options.revision, options.flow_root) for level in options.levels}
        for level in options.levels:
            cells = {}
            for window in WINDOWS:
                if options.reuse:
                    cells[window] = read_power(options.out / f"{level}-{window}")
                else:
                    cells[window] = run_power(configs[level], level, window, options.out, options.jobs)
                totals[window] += COPIES[level] * cells[window][0]
            rows.append((level, cells["workload"], cells["idle"]))
    except CheckError as error:
        print(f"FAIL idle_power: {error}")
        return 1

    print(f"{'level':10} {'copies':>6} {'load mW':>9} {'idle mW':>9} {'share':>7}  (standard cells, window ns)")
    for level, workload, idle in rows:
        share = 100.0 * idle[0] / workload[0] if workload[0] > 0 else float("nan")
        print(f"{level:10} {COPIES[level]:6d} {workload[0]:9.3f} {idle[0]:9.3f} {share:6.1f}%  "
              f"({workload[2]:.1f} / {idle[2]:.1f})")
    if totals["workload"] <= 0:
        print("FAIL idle_power: no full-load power")
        return 1
    share = 100.0 * totals["idle"] / totals["workload"]
    print(f"{'block':10} {'':6} {totals['workload']:9.3f} {totals['idle']:9.3f} {share:6.1f}%")

    missing = [level for level in COPIES if level not in options.levels]
    if missing:
        print(f"FAIL idle_power: {', '.join(missing)} not measured, so the block's share is incomplete")
        return 1
    verdict = "PASS" if share <= options.share_most else "FAIL"
    print(f"{verdict} idle_power: revision {options.revision}'s idle standard-cell power is {share:.1f}% of full load, "
          f"at most {options.share_most:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
