#!/usr/bin/env python3
"""Reads a level's spare list back against its hand-off netlist."""

import collections
import csv
import re
import sys

# pins that do not decide whether a spare is used, as scripts/spare_list.py has them
NOT_DECIDING = {"X", "Y", "Q", "Q_N", "CLK", "SCD", "SCE"}
TIE = re.compile(r"^spare_\d+_(low|high)$")


def main():
    spares_path, netlist_path, readback_path = sys.argv[1:4]
    masters = {}
    joined = {}
    with open(netlist_path) as netlist:
        for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", netlist.read(),
                                             re.MULTILINE | re.DOTALL):
            name = name.lstrip("\\")
            masters[name] = master
            if name.startswith("spare_"):
                joined[name] = sorted(net.strip().lstrip("\\") for pin, net in
                                      re.findall(r"\.(\w+)\(([^()]*)\)", pins)
                                      if pin not in NOT_DECIDING and not TIE.match(net.strip()))
    clusters = collections.Counter()
    used = []
    faults = []
    with open(spares_path, newline="") as table:
        for row in csv.DictReader(table):
            clusters[row["cluster"]] += 1
            found = masters.get(row["instance"])
            if found != row["master"]:
                faults.append(f"{row['instance']} is {found or 'missing'} in the netlist, {row['master']} in the list")
                continue
            # the state and joined nets of the list against the netlist's pins
            nets = joined[row["instance"]]
            state = "used" if nets else "free"
            if row.get("state") != state or sorted(row.get("joined_nets", "").split()) != nets:
                faults.append(f"{row['instance']} is {state} on {' '.join(nets) or 'its ties'} in the netlist, "
                              f"{row.get('state')} on {row.get('joined_nets') or 'its ties'} in the list")
            if state == "used":
                used.append(row["instance"])
    uneven = [name for name, count in clusters.items() if count != 14]
    if uneven:
        faults.append(f"clusters without 14 cells: {' '.join(sorted(uneven))}")
    if not clusters:
        faults.append("the list is empty")
    verdict = "FAILED" if faults else "read"
    with open(readback_path, "a") as readback:
        found = ("each in the netlist with its master and its state" if not faults
                 else f"{len(faults)} faults")
        readback.write(f"spares {spares_path}: {verdict}, {len(clusters)} clusters, "
                       f"{sum(clusters.values())} cells, {len(used)} used"
                       f"{' (' + ' '.join(used) + ')' if used else ''}, {found}\n")
        for fault in faults[:20]:
            readback.write(f"  {fault}\n")
    for fault in faults[:20]:
        print(fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
