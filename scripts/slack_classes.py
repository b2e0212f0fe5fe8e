#!/usr/bin/env python3
"""Worst slack of each class of endpoint in the slice, from a sign-off run.

Reads the endpoint table that sign-off writes for one mode and corner
(timing/MODE/CORNER/sta.tsv: one 'slack' row per endpoint with its worst
startpoint) and prints the worst setup and hold row of each class: the run
input, run_ready, the result ports, the scan and reset ports, paths that start
or end at an engine pin, paths that start or end at a bank SRAM, and the top's
own paths between its registers. It is a summary for the timing closure
record, and judges nothing.

    slack_classes.py RUN_FOLDER [MODE]

The setup rows are taken at the slow corner and the hold rows at the fast
corner. A missing table or a row that does not parse stops the script with an
error.
"""
import re
import sys
from pathlib import Path

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
CHECKS = {"setup": {"setup", "output setup"}, "hold": {"hold", "output hold"}}


def pin_class(pin):
    if re.match(r"run_(valid|data)(\[\d+\])?$", pin):
        return "run input port"
    if pin == "run_ready":
        return "run_ready output"
    if re.match(r"res_(valid|data|ready)(\[\d+\])?$", pin):
        return "result ports"
    if re.match(r"scan_(in|out)(\[\d+\])?$", pin):
        return "scan ports"
    if pin == "rst_n":
        return "reset port"
    if re.match(r"u_engine\d/", pin):
        return "engine edges"
    if re.match(r"u_bank\d\.u_sram/", pin):
        return "bank SRAMs"
    return None


def row_class(end, start):
    # a port or an engine pin at either end names the class, then an SRAM
    for pin in (start, end):
        found = pin_class(pin)
        if found and found not in ("bank SRAMs",):
            return found
    if pin_class(start) == "bank SRAMs":
        return "from a bank SRAM"
    if pin_class(end) == "bank SRAMs":
        return "into a bank SRAM"
    return "top's own paths"


def worst_rows(table, checks):
    if not table.is_file():
        sys.exit(f"slack_classes: {table} is missing")
    worst = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"slack_classes: {table}:{number} has {len(fields)} fields, not 7")
        _, side, check, _, slack, end, start = fields
        if check not in checks:
            continue
        try:
            value = float(slack)
        except ValueError:
            sys.exit(f"slack_classes: {table}:{number}: slack '{slack}' is no number")
        name = row_class(end, start)
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, start, end)
    if not worst:
        sys.exit(f"slack_classes: {table} has no {'/'.join(sorted(checks))} rows")
    return worst


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    run = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    print(f"{'check':6} {'class':20} {'slack ns':>9}  start -> end")
    for kind in ("setup", "hold"):
        table = run / "timing" / mode / CORNERS[kind] / "sta.tsv"
        rows = worst_rows(table, CHECKS[kind])
        for name, (value, start, end) in sorted(rows.items(), key=lambda item: item[1][0]):
            print(f"{kind:6} {name:20} {value:9.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
