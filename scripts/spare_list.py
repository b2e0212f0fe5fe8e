#!/usr/bin/env python3
"""Spare list of a level from its DEF: cluster, instance, master, location,
and whether an ECO has used the cell.

A spare is free while every input other than the clock and scan pins of its
flop is on its cluster's tie nets (spare_NN_low, spare_NN_high), and used
once an ECO has joined any of them to another net; the list then names those
nets."""

import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE = re.compile(r"^spare_\d+_(low|high)$")
# pins that do not decide whether a spare is used: outputs, and the clock and
# scan pins that the flop has on its chain from the start
NOT_DECIDING = {"X", "Y", "Q", "Q_N", "CLK", "SCD", "SCE"}
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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
        joined = read_spare_nets(layout)
    if units is None:
        sys.exit("spare list: the DEF gives no distance units")
    if not rows:
        sys.exit(f"spare list: no spare cell in {def_path}")
    rows.sort()
    with open(out_path, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["cluster", "instance", "master", "x_um", "y_um", "orient", "state", "joined_nets"])
        for cluster, _, name, master, x, y, orient in rows:
            nets = sorted(joined.get(name, ()))
            if name not in joined:
                sys.exit(f"spare list: {name} has no pin in the DEF's nets")
            state = "used" if nets else "free"
            table.writerow([f"spare_{cluster:02d}", name, master, f"{x / units:.2f}", f"{y / units:.2f}", orient,
                            state, " ".join(nets)])
    clusters = len({row[0] for row in rows})
    used = [row[2] for row in rows if joined[row[2]]]
    print(f"spare list: {clusters} clusters, {len(rows)} cells ({len(used)} used"
          f"{': ' + ' '.join(used) if used else ''}) in {out_path}")


def read_spare_nets(layout):
    """Reads the NETS section after the components: for each spare, the nets
    on its deciding inputs that are not its cluster's ties."""
    joined = {}
    in_nets = False
    pending = ""
    for line in layout:
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            return joined
        if not in_nets:
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        statement, pending = pending.strip(), ""
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            sys.exit(f"spare list: cannot read the net statement {statement[:80]}")
        net = words[1]
        connections = statement.split(" + ")[0]
        for instance, pin in PIN.findall(connections):
            if not SPARE.match(instance):
                continue
            nets = joined.setdefault(instance, set())
            if pin not in NOT_DECIDING and not TIE.match(net):
                nets.add(net)
    sys.exit("spare list: the DEF has no end of its NETS section")


if __name__ == "__main__":
    main()
