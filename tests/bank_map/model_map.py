#!/usr/bin/env python3
"""The model's row map, one line per window offset, for the bank map testbench."""

import argparse
import os
import sys

REPO_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORDS = 4

parser = argparse.ArgumentParser(description="Write the engine, directory index and bank places "
                                 "that the model gives every row offset of a window.")
parser.add_argument("--window", type=int, default=1024, help="rows per window, 1024 or 2048")
parser.add_argument("--model", default=os.path.join(REPO_DIR, "model"),
                    help="folder that holds rld_model.py")
parser.add_argument("output", help="map file to write")
args = parser.parse_args()

sys.path.insert(0, os.path.abspath(args.model))
import rld_model as m

if args.window not in m.WINDOW_SIZES:
    sys.exit(f"a window holds 1,024 or 2,048 rows, not {args.window}")

# The index is the one under which the model's close scan finds the offset in
# its engine. An offset that the scan reaches twice, from another engine or
# not at all gets -1.
scanned = {}
for engine in range(m.ENGINES):
    for index in range(args.window // m.ENGINES):
        scanned.setdefault(m.offset_of(engine, index), []).append((engine, index))

with open(args.output, "w") as output:
    for offset in range(args.window):
        engine = m.engine_of(offset)
        found = scanned.get(offset, [])
        index = found[0][1] if len(found) == 1 and found[0][0] == engine else -1
        fields = [offset, engine, index]
        for word in range(WORDS):
            fields.extend(m.bank_of(offset, word))
        output.write(" ".join(str(field) for field in fields) + "\n")
