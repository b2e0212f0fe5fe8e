"""Parasitics of each corner for the hand-off.

Usage: handoff_spef.py DEF SIGNOFF_DIR OUT_DIR SCRATCH_DIR LEVEL CORNER=NAME[:handed] ...

Sign-off's own SPEF of a corner is handed off where its finished run lists
this very DEF among its inputs, because the layout was signed off with those
parasitics. Any other corner is listed in extract.txt, and
handoff_extract.tcl extracts it from the DEF.
"""

import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def mismatch(def_path, signoff, spef_path):
    """Why the sign-off SPEF does not belong to the DEF, or None."""
    if not os.path.isfile(spef_path):
        return "no file"
    report = os.path.join(signoff, "report.json")
    if not os.path.isfile(report) or os.path.getmtime(report) < os.path.getmtime(spef_path):
        return "its run has not finished"
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    judged = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    if sha256(def_path) not in judged.values():
        return f"its run judged {', '.join(judged) or 'no DEF'}, not this DEF"
    return None


def main():
    def_path, signoff, out, scratch, level = sys.argv[1:6]
    extract = []
    origins = []
    for item in sys.argv[6:]:
        corner, rest = item.split("=", 1)
        name, _, handed = rest.partition(":")
        target = os.path.join(out if handed else scratch, f"{level}_{corner}.spef")
        source = os.path.join(signoff, "parasitics", f"{name}.spef")
        reason = mismatch(def_path, signoff, source)
        if reason:
            extract.append(corner)
            print(f"{corner}: sign-off parasitics {source}: {reason}, so extracted")
        else:
            shutil.copyfile(source, target)
            origins.append(f"{corner}\tcopy of sign-off's {source}")
            print(f"{corner}: copied {source}")
    with open(os.path.join(scratch, "extract.txt"), "w") as listing:
        listing.write(" ".join(extract) + "\n")
    with open(os.path.join(scratch, "spef_origin.txt"), "w") as record:
        record.write("".join(line + "\n" for line in origins))


if __name__ == "__main__":
    main()
