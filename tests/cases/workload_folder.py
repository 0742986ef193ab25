#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

RUN = "test=workload"
STARTS = ["seed1", "seed2", "seed3", "ones"]
FAULTS = ["none", "no_figure", "unparsed_figure", "missing_log", "failed_run", "model_errors",
          "short_window", "slow_output", "underflow", "no_annotated", "other_power_run"]

parser = argparse.ArgumentParser(description="write a small sign-off output folder with one fault")
parser.add_argument("folder", type=Path)
parser.add_argument("--fault", choices=FAULTS, required=True)
args = parser.parse_args()
fault = args.fault

figures = {"output_msps": "75.002", "underflows": "0", "epoch_latency_max": "29", "cycles": "50000"}


def log_text(changes=None, drop=None, errors=0):
    values = dict(figures, **(changes or {}))
    lines = ["workload: seed 1, clk_smp 13.333 ns, 4 taps"]
    lines += [f"FIGURE {name} {value}" for name, value in values.items() if name != drop]
    lines.append(f"workload: 76239 checks, {errors} errors, 52381 samples, 96 applies, "
                 "412 ring frames served, 0 retried, 0 cycles held off")
    lines.append("BENCH FAIL" if errors else "BENCH PASS")
    lines.append("- tb/swa_tb.sv:477: Verilog $finish")
    return "\n".join(lines) + "\n"


# logs of every run, each changed as its fault asks
logs = {Path("bench") / f"run.{RUN}.log": log_text()}
for netlist in ["synth", "final"]:
    for start in STARTS:
        logs[Path("gatesim") / netlist / f"run.{RUN}.{start}.log"] = log_text()
logs[Path("activity") / "run.log"] = log_text()

final_seed2 = Path("gatesim") / "final" / f"run.{RUN}.seed2.log"
synth_ones = Path("gatesim") / "synth" / f"run.{RUN}.ones.log"
if fault == "no_figure":
    logs[final_seed2] = log_text(drop="cycles")
elif fault == "unparsed_figure":
    logs[Path("bench") / f"run.{RUN}.log"] = log_text({"output_msps": "75.0O2"})
elif fault == "missing_log":
    del logs[Path("gatesim") / "final" / f"run.{RUN}.seed3.log"]
elif fault == "failed_run":
    logs[synth_ones] = log_text().replace("BENCH PASS", "BENCH FAIL")
elif fault == "model_errors":
    logs[Path("gatesim") / "final" / f"run.{RUN}.ones.log"] = log_text(errors=3)
elif fault == "short_window":
    logs[Path("gatesim") / "final" / f"run.{RUN}.seed1.log"] = log_text({"cycles": "40000"})
elif fault == "slow_output":
    logs[Path("bench") / f"run.{RUN}.log"] = log_text({"output_msps": "74.990"})
elif fault == "underflow":
    logs[Path("activity") / "run.log"] = log_text({"underflows": "2"})

for path, text in logs.items():
    (args.folder / path).parent.mkdir(parents=True, exist_ok=True)
    (args.folder / path).write_text(text)

# the report's sections that the figures are read from
starts = ", ".join(STARTS)
gatesim_items = [{"name": f"{netlist}/{RUN}", "status": "pass", "text": f"passes from {starts}"}
                 for netlist in ["synth", "final"]]
if fault == "failed_run":
    gatesim_items[0] = {"name": f"synth/{RUN}", "status": "fail", "text": "fails from ones"}
power_run = "test=ring" if fault == "other_power_run" else RUN
power_items = [
    {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 196211 pins"},
    {"name": "total", "status": "pass", "text": f"130.6 mW on the run {power_run}, mode func, corner tt_025C_1v80"},
]
if fault == "no_annotated":
    power_items = power_items[1:]
report = {
    "verdict": "PARTIAL",
    "checks": {
        "bench": {"status": "pass", "items": [{"name": f"run/{RUN}", "status": "pass", "text": "BENCH PASS"}]},
        "gatesim": {"status": "fail" if fault == "failed_run" else "pass", "items": gatesim_items},
        "power": {"status": "pass", "items": power_items},
    },
}
(args.folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
(args.folder / "power").mkdir(exist_ok=True)
(args.folder / "power" / "unannotated.txt").write_text("")
