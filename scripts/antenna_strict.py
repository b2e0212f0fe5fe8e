"""Antenna check of a merged GDS with a diode counted only where it is joined.

Usage: antenna_strict.py GDS TOPCELL WORK_DIR [THREADS]

The kit's antenna deck decides once per net whether a gate has a protection
diode, from the whole net, and then applies the limit with diode to every
metal step. A gate whose diode is reached only through a higher metal is so
judged as protected while the lower metals are etched, which is when the
charge gathers. Across a hardened partition's edge that is the common case:
the partition's gate sits inside it, and the top's wire reaches it from
outside.

This script writes a run-time copy of the kit's deck into WORK_DIR in which
each metal and via step adds its area to a gate's ratio only while no diode is
joined to the gate at that step, and in which every gate is judged against the
limit without diode. It then runs the copy in KLayout on GDS and reads the
report. It exits 0 only when the report exists, parses, and holds no marker;
any marker, a missing report or an edit of the deck that does not apply fails.
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")

# (text in the kit's deck, its replacement, what the edit does)
EDITS = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     "script_dir = DECK_DIR",
     "the copy reads the kit's rule values from the kit's folder"),
    ("{ var => eval(layer.to_s) },",
     "{ var => eval(layer.to_s), 'd' => diode },",
     "each step's evaluation sees the diodes joined at that step"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)\"",
     "a step adds no area to a gate that a diode already protects"),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\"",
     "every gate is judged against the limit without diode"),
]


def write_deck(work):
    with open(DECK) as stream:
        text = stream.read()
    deck_dir = os.path.dirname(DECK)
    for old, new, purpose in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna strict: the kit's deck holds {count} copies of the text for "
                     f"'{purpose}', not one; the deck has changed and the check cannot run")
        text = text.replace(old, new.replace("DECK_DIR", repr(deck_dir)))
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as stream:
        stream.write(text)
    return path


def read_report(path):
    """Markers per category of a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", default="?").strip("'")
        counts[category] = counts.get(category, 0) + 1
    if root.find("categories") is None:
        sys.exit(f"antenna strict: {path} has no categories; the run did not finish")
    return counts


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, top, work = sys.argv[1:4]
    # KLayout takes a relative report path from the input's folder
    work = os.path.abspath(work)
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        sys.exit(f"antenna strict: {gds} is missing")
    os.makedirs(work, exist_ok=True)
    deck = write_deck(work)
    report = os.path.join(work, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}",
               "-rd", f"log={os.path.join(work, 'antenna_strict.log')}"]
    print(" ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        sys.exit(f"antenna strict: KLayout ended with {result.returncode}")
    if not os.path.isfile(report):
        sys.exit(f"antenna strict: no report {report}")
    counts = read_report(report)
    total = sum(counts.values())
    for category, count in sorted(counts.items()):
        print(f"antenna strict: {category}: {count} markers")
    print(f"antenna strict: {gds} ({top}): {total} markers")
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
