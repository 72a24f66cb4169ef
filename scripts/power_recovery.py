#!/usr/bin/env python3
"""Power recovery passes on a routed layout, each judged by the sign-off command's own timing."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS = ["slack", "electrical", "clocks"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run_pass(args, work, number, start, judged, margin, held=None):
    name = f"pass_{number}" + ("_retry" if held else "")
    folder = work / name
    environment = dict(os.environ, RECOVER_PASS=str(number), RECOVER_DIR=str(folder), RECOVER_FROM=str(start))
    if judged is not None:
        environment.update(RECOVER_JUDGED=str(judged), RECOVER_MARGIN=f"{margin:.3f}")
    if held:
        environment.update(RECOVER_HELD=str(held))
    log = work / f"{name}.log"
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.layout) + ["flow/recover.tcl"], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    # A pass whose ECO route left violations says so and is undone. Any other failure stops the stage.
    if status != 0:
        if f"Recover: pass {number} undone" in log.read_text():
            return folder, None
        print("".join(log.read_text().splitlines(keepends=True)[-30:]))
        fail(f"pass {number} of the layout ended with exit {status} (log in {log})")
    resized = 0
    if number > 0:
        table = folder / "resized.txt"
        match = re.search(r"^\s*(\d+)\s+in all$", table.read_text(), re.M) if table.is_file() else None
        if match is None:
            fail(f"{table} gives no count of resized cells")
        resized = int(match.group(1))
    return folder, resized


def judge(args, folder):
    out = folder / "signoff"
    command = ["signoff", "run", args.config, "-D", f"layout_def={folder / '5_recover.def'}",
               "--only", ",".join(CHECKS), "-j", str(args.jobs), "--out", str(out)]
    log = folder / "signoff.log"
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    # Exit 1 is a verdict of FAIL, which undoes the pass. Anything else but 0 means no verdict.
    if status not in (0, 1):
        fail(f"the sign-off command ended with exit {status} (log in {log})")
    report = out / "report.json"
    if not report.is_file():
        fail(f"the sign-off command wrote no {report}")
    result = json.loads(report.read_text())
    checks = result.get("checks", {})
    reading = {}
    for check in CHECKS:
        status = checks.get(check, {}).get("status")
        if status not in ("pass", "fail"):
            fail(f"{report}: check {check} has status {status!r}")
        reading[check] = status
    figures = result.get("figures", {})
    setup = [value for name, value in figures.items() if re.fullmatch(r"setup_slack_\w+_slow_\w+_ns", name)]
    hold = [value for name, value in figures.items() if re.fullmatch(r"hold_slack_\w+_fast_\w+_ns", name)]
    if not setup or not hold or "clock_slew_ps" not in figures:
        fail(f"{report} lacks the setup, hold or clock slew figures")
    reading["setup"] = min(setup)
    reading["hold"] = min(hold)
    reading["clock_slew_ps"] = figures["clock_slew_ps"]
    reading["def"] = str(folder / "5_recover.def")
    return reading


def failing_path_cells(folder, limit):
    """Cells on the setup paths at slow that sign-off read under the limit."""
    reports = sorted((folder / "signoff" / "timing").glob("*/slow_*/setup.rpt"))
    if not reports:
        fail(f"no setup report at slow under {folder / 'signoff' / 'timing'}")
    cells = set()
    for report in reports:
        for path in report.read_text().split("Startpoint: ")[1:]:
            match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
            if match is None:
                fail(f"{report}: a path without its slack")
            if float(match.group(1)) >= limit:
                continue
            data = path.split("data arrival time")[0]
            for instance in re.findall(r"[\^v] (\S+)/\w+ \(sg13g2_", data):
                cells.add(instance)
    return cells


def accepted(reading, floor):
    reasons = []
    if reading["setup"] < floor:
        reasons.append(f"setup {reading['setup']:.3f} ns under {floor:.2f}")
    if reading["hold"] < 0 or reading["slack"] != "pass":
        reasons.append(f"slack check {reading['slack']}, hold {reading['hold']:.3f} ns")
    if reading["electrical"] != "pass":
        reasons.append("electrical fails")
    if reading["clocks"] != "pass":
        reasons.append(f"clocks fail ({reading['clock_slew_ps']:.2f} ps)")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout command that runs a flow script")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--margins", required=True, help="setup margin of each pass in ns, largest first")
    parser.add_argument("--floor", type=float, required=True, help="least setup slack at slow by sign-off, in ns")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--retry-band", type=float, default=0.05,
                        help="a retried pass holds the cells of paths under the floor plus this, in ns")
    args = parser.parse_args()

    build = Path(os.environ["FLOW_BUILD"])
    work = build / "recover"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    margins = [float(value) for value in args.margins.split()]
    if not margins or margins != sorted(margins, reverse=True):
        fail(f"margins {args.margins!r} are not given largest first")

    rows = []
    folder, _ = run_pass(args, work, 0, build / "4_route.odb", None, None)
    start = judge(args, folder)
    rows.append((0, "-", 0, start, "start"))
    kept, kept_reading = folder, start
    start_reasons = accepted(start, args.floor)
    if start_reasons:
        print(f"Recover: the start is not met ({'; '.join(start_reasons)}), so no pass is run")
        margins = []

    for number, margin in enumerate(margins, start=1):
        folder, resized = run_pass(args, work, number, kept / "5_recover.odb", kept / "signoff", margin)
        if resized is None:
            rows.append((number, f"{margin:.2f}", 0, None, "undone: the ECO route left violations"))
            break
        if resized == 0:
            rows.append((number, f"{margin:.2f}", 0, None, "nothing to resize"))
            break
        reading = judge(args, folder)
        reasons = accepted(reading, args.floor)
        # The ECO route can detour a net of a downsized driver. A pass that fails on setup alone
        # is tried once more with the cells of its failing paths kept at their size.
        setup_only = reading["setup"] < args.floor and reading["hold"] >= 0 \
            and reading["electrical"] == "pass" and reading["clocks"] == "pass"
        if setup_only:
            cells = failing_path_cells(folder, args.floor + args.retry_band)
            rows.append((number, f"{margin:.2f}", resized, reading,
                         f"tried again with {len(cells)} cells of its failing paths held: " + "; ".join(reasons)))
            held = folder / "failing_path_cells.txt"
            held.write_text("\n".join(sorted(cells)) + "\n")
            folder, resized = run_pass(args, work, number, kept / "5_recover.odb", kept / "signoff", margin, held)
            if resized is None:
                rows.append((number, f"{margin:.2f}", 0, None, "undone: the ECO route left violations"))
                break
            reading = judge(args, folder)
            reasons = accepted(reading, args.floor)
        if reasons:
            rows.append((number, f"{margin:.2f}", resized, reading, "undone: " + "; ".join(reasons)))
            break
        rows.append((number, f"{margin:.2f}", resized, reading, "kept"))
        kept, kept_reading = folder, reading

    shutil.copyfile(kept / "5_recover.odb", build / "5_recover.odb")
    shutil.copyfile(kept / "5_recover.def", build / "5_recover.def")
    lines = ["pass  margin  resized  setup slow  hold fast  electrical  clocks  clock slew  result"]
    for number, margin, resized, reading, result in rows:
        if reading is None:
            lines.append(f"{number:4d}  {margin:>6}  {resized:7d}  {'':>10}  {'':>9}  {'':>10}  {'':>6}  {'':>10}  {result}")
            continue
        lines.append(f"{number:4d}  {margin:>6}  {resized:7d}  {reading['setup']:8.3f} ns  {reading['hold']:6.3f} ns"
                     f"  {reading['electrical']:>10}  {reading['clocks']:>6}  {reading['clock_slew_ps']:7.2f} ps  {result}")
    lines.append(f"handed on: {kept.name}, setup {kept_reading['setup']:.3f} ns at slow, hold {kept_reading['hold']:.3f} ns at fast")
    (build / "reports").mkdir(exist_ok=True)
    (build / "reports" / "5_recover.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
