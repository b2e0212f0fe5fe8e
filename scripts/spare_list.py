#!/usr/bin/env python3
"""Spare list of a level from its DEF: cluster, instance, master, location."""

import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def main():
    def_path, out_path = sys.argv[1], sys.argv[2]
    units = None
    rows = []
    in_components = False
    pending = ""
    with open(def_path) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            statement, pending = pending.strip(), ""
            match = COMPONENT.match(statement)
            if not match:
                name = statement.split()[1] if len(statement.split()) > 1 else statement
                if name.startswith("spare_"):
                    sys.exit(f"spare list: cannot read the placement of {name}")
                continue
            name, master, status, x, y, orient = match.groups()
            spare = SPARE.match(name)
            if not spare:
                continue
            if status != "FIXED":
                sys.exit(f"spare list: {name} is {status}, not FIXED")
            rows.append((int(spare.group(1)), spare.group(2), name, master, int(x), int(y), orient))
    if units is None:
        sys.exit("spare list: the DEF gives no distance units")
    if not rows:
        sys.exit(f"spare list: no spare cell in {def_path}")
    rows.sort()
    with open(out_path, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["cluster", "instance", "master", "x_um", "y_um", "orient"])
        for cluster, _, name, master, x, y, orient in rows:
            table.writerow([f"spare_{cluster:02d}", name, master, f"{x / units:.2f}", f"{y / units:.2f}", orient])
    clusters = len({row[0] for row in rows})
    print(f"spare list: {clusters} clusters, {len(rows)} cells in {out_path}")


if __name__ == "__main__":
    main()
