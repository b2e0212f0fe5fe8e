"""Manifest of one level's hand-off folder.

Usage: handoff_manifest.py LEVEL SOURCE_STEM RUN FOLDER SCRATCH
"""

import csv
import hashlib
import os
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    level, source, run, folder, scratch = sys.argv[1:6]
    stem = os.path.basename(source)
    spef_origin = {}
    with open(os.path.join(scratch, "spef_origin.txt")) as record:
        for line in record:
            corner, text = line.rstrip("\n").split("\t", 1)
            spef_origin[corner] = text

    def origin(name):
        if name == f"{level}.gds":
            return f"copy of {stem}.gds"
        if name == f"{level}.lef":
            return f"write_abstract_lef -bloat_occupied_layers of {stem}.odb"
        if name == f"{level}.v":
            return f"write_verilog of {stem}.odb without physical-only cells"
        if name == f"{level}_pg.v":
            return f"write_verilog -include_pwr_gnd of {stem}.odb without physical-only cells"
        if name == f"{level}_spares.csv":
            return f"spare cells of {stem}.def by scripts/spare_list.py: cluster, instance, master, location, free or used"
        match = re.fullmatch(rf"{level}_(slow|typ|fast)\.lib", name)
        if match:
            corner = match.group(1)
            return (f"write_timing_model of {stem}.odb at {corner}, with {stem}.sdc less set_driving_cell "
                    f"and parasitics by {spef_origin[corner]}")
        match = re.fullmatch(rf"{level}_(slow|fast)\.spef", name)
        if match:
            return spef_origin[match.group(1)]
        match = re.fullmatch(rf"{level}_(func|shift)(_143)?\.sdc", name)
        if match:
            grade = "7.0 ns grade" if match.group(2) else "8.5 ns grade"
            return (f"constraints/{level}.sdc in mode {match.group(1)} at the {grade}, evaluated on {stem}.odb "
                    f"by write_sdc, port delays against the mean clock arrival at slow and fast")
        raise SystemExit(f"handoff: {folder}/{name} is no view of the hand-off")

    rows = []
    for name in sorted(os.listdir(folder)):
        if name.startswith("MANIFEST"):
            continue
        path = os.path.join(folder, name)
        rows.append([name, sha256(path), os.path.getsize(path), run, origin(name)])

    # The flow may write the source again while the views are made from it.
    recorded = {}
    with open(os.path.join(scratch, "source.sha256")) as record:
        for line in record:
            digest, path = line.split()
            recorded[path] = digest
            if sha256(path) != digest:
                raise SystemExit(f"handoff: {path} changed while the views were made from it")
            rows.append([path, digest, os.path.getsize(path), run, "source database"])
    if sha256(os.path.join(folder, f"{level}.gds")) != recorded[f"{source}.gds"]:
        raise SystemExit(f"handoff: {level}.gds is not the GDS of {source}")

    with open(os.path.join(folder, "MANIFEST.csv"), "w", newline="") as manifest:
        table = csv.writer(manifest)
        table.writerow(["file", "sha256", "bytes", "run", "made_from"])
        table.writerows(rows)


if __name__ == "__main__":
    main()
