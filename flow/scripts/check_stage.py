#!/usr/bin/env python3
"""usage: check_stage.py LEVEL REPORTS_DIR LOGS_DIR PENDING"""
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, reports, logs, pending = sys.argv[1:]
    listed = pending_keys(pending)
    faults = []

    # placement timing, written by the flow's placement report hook
    report = pathlib.Path(reports) / "3_place_timing.rpt"
    if not report.is_file():
        faults.append(f"{report} is missing")
        text = ""
    else:
        text = report.read_text()
    wns = re.search(r"^wns max (\S+)", text, re.M)
    if text and not wns:
        faults.append(f"{report} has no wns line")
    elif wns:
        value = float(wns.group(1))
        print(f"{level}: placement wns {value:.3f} ns")
        key = f"place_setup_{level}"
        if value < 0 and key not in listed:
            faults.append(f"negative setup slack {value:.3f} ns after placement, not listed as {key}")

    # every stage log ran to its end without an error
    log_files = sorted(pathlib.Path(logs).glob("*.log"))
    if not log_files:
        faults.append(f"no stage logs in {logs}")
    for log in log_files:
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"\[ERROR [A-Z]+-\d+\]", line):
                faults.append(f"{log.name}: {line.strip()}")

    for fault in faults:
        print(f"{level}: FAIL {fault}")
    if faults:
        return 1
    print(f"{level}: stage checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
