#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

# Macro power as the plan estimates it, in mW, since the kit's SRAM views carry none.
MACRO_MW = {"fakeregfile_64x64": 1.5, "fakeregfile_128x64": 2.0, "fakeram_256x64": 2.5}
MACRO_COUNT = {"fakeregfile_64x64": 20, "fakeregfile_128x64": 2, "fakeram_256x64": 1}


def cannot_run(message):
    print(f"reports: cannot run, {message}")
    sys.exit(2)


def signoff_report(directory):
    path = directory / "report.json"
    if not path.is_file():
        cannot_run(f"no sign-off report at {path}; run the sign-off first")
    return json.loads(path.read_text())


def check_lines(report, name):
    check = report.get("checks", {}).get(name)
    if check is None:
        cannot_run(f"the sign-off report has no {name} check")
    lines = [f"sign-off check {name}: {check['status']}"]
    for item in check.get("items", []):
        lines.append(f"  {item['status']:5} {item['name']}: {item.get('text', '')}")
    return lines


# POWER
def power_report(idle_run, report):
    figures = idle_run / "power_figures.txt"
    if not figures.is_file():
        cannot_run(f"no {figures}; run make idle_power first")
    windows = {}
    for line in figures.read_text().split("\n"):
        fields = line.split()
        if len(fields) == 9:
            windows[fields[0]] = [float(value) for value in fields[1:4]]
    if set(windows) != {"busy", "idle"}:
        cannot_run(f"{figures} lacks a window")

    macro_busy = sum(MACRO_MW[name] * MACRO_COUNT[name] for name in MACRO_MW)
    lines = ["Standard cells at TT, from the final extraction and the workload run's windows (make idle_power), mW", "",
             f"{'window':8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"]
    for window in ("busy", "idle"):
        internal, switching, leakage = windows[window]
        lines.append(f"{window:8} {internal:10.3f} {switching:10.3f} {leakage:10.3f} {internal + switching + leakage:10.3f}")
    busy = sum(windows["busy"])
    idle = sum(windows["idle"])
    lines += ["", f"idle / busy, standard cells: {100 * idle / busy:.1f} %", "",
              "Macros, estimated (the kit's SRAM views carry no power):"]
    for name in MACRO_MW:
        lines.append(f"  {MACRO_COUNT[name]:2d} x {name:20} {MACRO_MW[name]:.1f} mW each under load")
    lines += [f"  busy {macro_busy:.1f} mW; idle, with every SRAM clock gated, leakage only, which the views do not give",
              "", f"Estimated busy total: {busy + macro_busy:.1f} mW; idle total: {idle:.1f} mW plus SRAM leakage", ""]
    figures = report.get("figures", {})
    keys = [key for key in figures if key.endswith("power_mw")]
    if not keys:
        cannot_run("the sign-off report has no power figures")
    lines.append("Sign-off run, busy window with the macro estimates (read from its report, not judged again):")
    for key in sorted(keys):
        lines.append(f"  {key:28} {figures[key]:10.3f}")
    lines += [""] + check_lines(report, "power")
    return lines


# IR DROP
def ir_report(report, limit_pct):
    figures = report.get("figures", {})
    keys = sorted(key for key in figures if key.startswith("ir_drop"))
    if not keys:
        cannot_run("the sign-off report has no IR figures")
    lines = ["Static IR drop at TT in the busy window, fed over the M7 supply pins (sign-off run, not judged again):"]
    for key in keys:
        lines.append(f"  {key:28} {figures[key]:10.3f}")
    if "ir_drop_pct" in figures:
        lines.append(f"  share of the {limit_pct:.1f} % budget: {100 * figures['ir_drop_pct'] / limit_pct:.0f} %")
    return lines + [""] + check_lines(report, "ir")


def main():
    parser = argparse.ArgumentParser(description="Collect the power and IR reports.")
    parser.add_argument("--idle-power", type=Path, required=True, help="work folder of make idle_power")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of the sign-off run")
    parser.add_argument("--ir-limit-pct", type=float, default=2.5)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    report = signoff_report(args.signoff)
    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "power.txt").write_text("\n".join(power_report(args.idle_power, report)) + "\n")
    (args.output / "ir.txt").write_text("\n".join(ir_report(report, args.ir_limit_pct)) + "\n")
    for window in ("busy", "idle"):
        source = args.idle_power / f"{window}.power.txt"
        if not source.is_file():
            cannot_run(f"no {source}")
        shutil.copy(source, args.output / f"power_{window}_cells.txt")
    print((args.output / "power.txt").read_text())
    print((args.output / "ir.txt").read_text())


if __name__ == "__main__":
    main()
