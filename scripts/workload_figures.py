#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# exit criterion of the sustained workload
MIN_CYCLES = 50000
MIN_OUTPUT_MSPS = 75.0
MAX_UNDERFLOWS = 0

FIGURES = ["output_msps", "underflows", "epoch_latency_max", "cycles"]
NETLISTS = ["synth", "final"]
STARTS = ["seed1", "seed2", "seed3", "ones"]

FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
CHECKS_LINE = re.compile(r"^\S+: (\d+) checks, (\d+) errors,")
SIMULATOR_ERROR = re.compile(r"^%(Error|Fatal)")
ANNOTATED_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at least (\d+(?:\.\d+)?)\), of (\d+) pins$")
POWER_TEXT = re.compile(r"^(\S+) mW on the run (\S+), mode (\S+), corner (\S+)$")


def read_log(path, errors):
    row = {"verdict": None}
    if not path.is_file():
        errors.append(f"no log {path}")
        return None
    figures = {}
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        match = FIGURE_LINE.match(line)
        if match:
            figure, text = match.groups()
            if figure in figures:
                errors.append(f"{path}:{number} prints FIGURE {figure} a second time")
                continue
            try:
                figures[figure] = float(text)
            except ValueError:
                errors.append(f"{path}:{number} cannot be read: {line.strip()}")
                figures[figure] = None
            continue
        match = CHECKS_LINE.match(line)
        if match and "checks" not in row:
            row["checks"] = int(match.group(1))
            row["errors"] = int(match.group(2))
        if line.strip() == "BENCH FAIL" or SIMULATOR_ERROR.match(line):
            row["verdict"] = "fail"
        elif line.strip() == "BENCH PASS" and row["verdict"] is None:
            row["verdict"] = "pass"
    for figure in FIGURES:
        if figure not in figures:
            errors.append(f"{path} has no FIGURE {figure}")
        row[figure] = figures.get(figure)
    if "checks" not in row:
        errors.append(f"{path} has no count of checks and errors")
        row["checks"] = row["errors"] = None
    if row["verdict"] is None:
        errors.append(f"{path} has no BENCH PASS or BENCH FAIL")
    return row


def check_items(report, check, errors):
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        errors.append(f"report.json has no {check} check")
        return {}
    return {item.get("name"): item for item in entry["items"]}


def judge(label, row, errors):
    if row["verdict"] != "pass":
        errors.append(f"{label}: the run failed")
    if row["errors"] is not None and row["errors"] > 0:
        errors.append(f"{label}: {row['errors']} errors against the reference model")
    if row["cycles"] is not None and row["cycles"] < MIN_CYCLES:
        errors.append(f"{label}: cycles {row['cycles']:.0f}, at least {MIN_CYCLES}")
    if row["output_msps"] is not None and row["output_msps"] < MIN_OUTPUT_MSPS:
        errors.append(f"{label}: output_msps {row['output_msps']}, at least {MIN_OUTPUT_MSPS}")
    if row["underflows"] is not None and row["underflows"] > MAX_UNDERFLOWS:
        errors.append(f"{label}: underflows {row['underflows']:.0f}, at most {MAX_UNDERFLOWS}")


def number(value):
    if value is None:
        return ""
    return f"{value:g}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(description="figures of the workload run in a sign-off output folder")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--run", default="test=workload")
    args = parser.parse_args()

    errors = []
    folder = args.folder
    if not folder.is_dir():
        sys.exit(f"workload figures: no sign-off folder {folder}")

    report = {}
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        errors.append(f"{report_path} cannot be read: {error}")

    # runs of the workload
    bench_items = check_items(report, "bench", errors) if report else {}
    gatesim_items = check_items(report, "gatesim", errors) if report else {}
    runs = [("rtl", "", folder / "bench" / f"run.{args.run}.log")]
    verdicts = [("bench", bench_items, f"run/{args.run}")]
    for netlist in NETLISTS:
        for start in STARTS:
            runs.append((netlist, start, folder / "gatesim" / netlist / f"run.{args.run}.{start}.log"))
        verdicts.append(("gatesim", gatesim_items, f"{netlist}/{args.run}"))
    runs.append(("final", "activity", folder / "activity" / "run.log"))

    rows = []
    for view, start, path in runs:
        label = f"{view} from {start}" if start else view
        row = read_log(path, errors)
        if row is None:
            continue
        judge(label, row, errors)
        rows.append({"view": view, "start": start, **row})
    for check, items, item_name in verdicts:
        item = items.get(item_name)
        if item is None:
            if report:
                errors.append(f"report.json has no {check} item {item_name}")
        elif item.get("status") != "pass":
            errors.append(f"{check} {item_name}: {item.get('status')}, {item.get('text')}")

    # activity that power and IR drop used
    power_items = check_items(report, "power", errors) if report else {}
    power = {}
    annotated = power_items.get("annotated")
    total = power_items.get("total")
    if report and annotated is None:
        errors.append("report.json has no power item annotated")
    elif annotated is not None:
        match = ANNOTATED_TEXT.match(annotated.get("text", ""))
        if not match:
            errors.append(f"power item annotated cannot be read: {annotated.get('text')!r}")
        else:
            power["annotated_pct"] = float(match.group(1))
            power["annotated_floor_pct"] = float(match.group(2))
            power["pins"] = int(match.group(3))
            if annotated.get("status") != "pass":
                errors.append(f"power: annotated {annotated.get('text')}, {annotated.get('status')}")
    if report and total is None:
        errors.append("report.json has no power item total")
    elif total is not None:
        match = POWER_TEXT.match(total.get("text", ""))
        if not match:
            errors.append(f"power item total cannot be read: {total.get('text')!r}")
        else:
            power["power_mw"] = report.get("figures", {}).get("power_mw", float(match.group(1)))
            power["power_run"], power["power_mode"], power["power_corner"] = match.group(2, 3, 4)
            if power["power_run"] != args.run:
                errors.append(f"power used the run {power['power_run']}, not {args.run}")
    unannotated = folder / "power" / "unannotated.txt"
    if unannotated.is_file():
        power["unannotated_pins"] = sum(1 for line in unannotated.read_text().splitlines() if line.strip())
    else:
        errors.append(f"no list {unannotated}")

    # table and record
    columns = ["verdict"] + FIGURES + ["checks", "errors"]
    print(f"{'view':6} {'start':8} " + " ".join(f"{column:>{max(len(column), 8)}}" for column in columns))
    for row in rows:
        print(f"{row['view']:6} {row['start'] or '-':8} "
              + " ".join(f"{number(row[column]) or '?':>{max(len(column), 8)}}" for column in columns))
    if "annotated_pct" in power and "unannotated_pins" in power:
        print(f"activity: {number(power['annotated_pct'])} % of {power['pins']} pins annotated "
              f"(at least {number(power['annotated_floor_pct'])}), {power['unannotated_pins']} pins left, "
              f"run {power.get('power_run', '?')}, mode {power.get('power_mode', '?')}, "
              f"corner {power.get('power_corner', '?')}, {power.get('power_mw', 0):.1f} mW")

    read_all = len(rows) == len(runs) and all(row[figure] is not None for row in rows for figure in FIGURES) \
        and {"annotated_pct", "power_run", "unannotated_pins"} <= power.keys()
    if read_all:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["view", "start", "figure", "value"])
            for row in rows:
                for column in columns:
                    writer.writerow([row["view"], row["start"], column, number(row[column])])
            for key, value in power.items():
                writer.writerow(["power", "", key, number(value)])
        print(f"workload figures: written to {args.csv}")

    for error in errors:
        print(f"workload figures: {error}")
    if errors:
        print(f"WORKLOAD FAIL ({len(errors)} problems)")
        sys.exit(1)
    print("WORKLOAD PASS")


if __name__ == "__main__":
    main()
