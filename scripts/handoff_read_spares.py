#!/usr/bin/env python3
"""Reads a level's spare list back against its hand-off netlist."""

import collections
import csv
import re
import sys


def main():
    spares_path, netlist_path, readback_path = sys.argv[1:4]
    with open(netlist_path) as netlist:
        masters = dict((name.lstrip("\\"), master) for master, name in
                       re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", netlist.read(), re.MULTILINE))
    clusters = collections.Counter()
    faults = []
    with open(spares_path, newline="") as table:
        for row in csv.DictReader(table):
            clusters[row["cluster"]] += 1
            found = masters.get(row["instance"])
            if found != row["master"]:
                faults.append(f"{row['instance']} is {found or 'missing'} in the netlist, {row['master']} in the list")
    uneven = [name for name, count in clusters.items() if count != 14]
    if uneven:
        faults.append(f"clusters without 14 cells: {' '.join(sorted(uneven))}")
    if not clusters:
        faults.append("the list is empty")
    verdict = "FAILED" if faults else "read"
    with open(readback_path, "a") as readback:
        found = "each in the netlist with its master" if not faults else f"{len(faults)} faults"
        readback.write(f"spares {spares_path}: {verdict}, {len(clusters)} clusters, "
                       f"{sum(clusters.values())} cells, {found}\n")
        for fault in faults[:20]:
            readback.write(f"  {fault}\n")
    for fault in faults[:20]:
        print(fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
