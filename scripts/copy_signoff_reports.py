#!/usr/bin/env python3
"""Copy the last sign-off run's timing and drop reports into the views."""

import csv
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"copy_signoff_reports: FAIL {message}")
    sys.exit(1)


def copy(source, target):
    if not source.is_file():
        fail(f"missing {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def main():
    if len(sys.argv) != 3:
        fail("usage: copy_signoff_reports.py SIGNOFF_RUN OUT_DIR")
    run = Path(sys.argv[1])
    out = Path(sys.argv[2])
    report_file = run / "report.json"
    if not report_file.is_file():
        fail(f"no sign-off run in {run}")
    report = json.loads(report_file.read_text())
    figures = report.get("figures", {})

    # Worst paths of each mode and corner
    rows = []
    if not (run / "timing").is_dir():
        fail(f"no timing reports in {run}")
    for mode_dir in sorted(path for path in (run / "timing").iterdir() if path.is_dir()):
        for corner_dir in sorted(path for path in mode_dir.iterdir() if path.is_dir()):
            mode, corner = mode_dir.name, corner_dir.name
            for side in ("setup", "hold"):
                copy(corner_dir / f"{side}.rpt", out / "timing" / f"{mode}.{corner}.{side}.rpt")
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                fail(f"report.json has no slack for {mode} at {corner}")
            rows.append([mode, corner, f"{setup * 1000:.1f}", f"{hold * 1000:.1f}"])
    if not rows:
        fail(f"no timing reports under {run / 'timing'}")
    print(f"copy_signoff_reports: worst paths of {len(rows)} modes and corners")

    # Drop map and figures of each rail
    rails = []
    for log in sorted((run / "ir").glob("*.log")):
        rail = log.stem
        copy(log, out / "ir" / f"{rail}.log")
        copy(run / "ir" / f"{rail}.voltage.csv", out / "ir" / f"{rail}.voltage.csv")
        text = log.read_text()
        values = {}
        for key in ("Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop"):
            match = re.search(rf"^{key}\s*:\s*([-0-9.e+]+)", text, re.MULTILINE)
            if not match:
                fail(f"{log} gives no '{key}'")
            values[key] = float(match.group(1))
        rails.append([rail, f"{values['Supply voltage']:.3f}", f"{values['Worstcase IR drop'] * 1000:.2f}",
                      f"{values['Average IR drop'] * 1000:.2f}", f"{values['Percentage drop']:.2f}"])
    if not rails:
        fail(f"no drop reports under {run / 'ir'}")
    with open(out / "ir_summary.csv", "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["rail", "supply_v", "worst_drop_mv", "average_drop_mv", "worst_drop_pct"])
        writer.writerows(rails)
    print(f"copy_signoff_reports: drop map and figures of {len(rails)} rails")

    # Slack summary, with the run's verdict
    with open(out / "slack_summary.csv", "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["mode", "corner", "setup_slack_ps", "hold_slack_ps"])
        writer.writerows(rows)
    (out / "signoff_run.txt").write_text(
        f"run {run}\nverdict {report.get('verdict')}\nsignoff {report.get('version')}\n"
        + "".join(f"input {name} sha256 {digest}\n" for name, digest in sorted(report.get("inputs", {}).items())
                  if name.startswith("build/clock/")))
    print(f"copy_signoff_reports: slack summary of a run with verdict {report.get('verdict')} in {out}")


if __name__ == "__main__":
    main()
