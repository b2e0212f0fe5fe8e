#!/bin/sh
# Released sources with the patches of eco/series, under build/eco/src
set -eu

cd "$(dirname "$0")/.."
out=build/eco
src=$out/src
folders="rtl tb model tests designs"
designs="rld_slice rld_slice_2k"
patches=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e 's|^|eco/|' eco/series)

# The copy is taken from the committed tree, so a change in the work tree of a
# frozen folder never reaches it. It is built again only when that tree, a
# patch or this script has changed.
inputs=$(git rev-parse $(for folder in $folders; do printf 'HEAD:%s ' "$folder"; done); \
  sha256sum eco/series eco/sources.sh $patches)
written=yes
for design in $designs; do
  [ -f "$out/$design.json" ] || written=no
done
if [ "$written" = yes ] && [ -f "$out/inputs" ] && [ "$inputs" = "$(cat "$out/inputs")" ]; then
  echo "eco sources: inputs unchanged, $src kept"
  exit 0
fi

rm -rf "$out/inputs" "$src" "$src.next"
for design in $designs; do
  rm -f "$out/$design.json"
done
mkdir -p "$src.next"
git archive HEAD $folders | tar -x -C "$src.next"

# patches, without fuzz
for patch in $patches; do
  if ! patch -d "$src.next" -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -s -i "$PWD/$patch"; then
    echo "eco sources: $patch does not apply to the committed sources" >&2
    exit 1
  fi
done

# case files of both designs from the patched model and generator
python3 "$src.next/tests/cases/gen_cases.py" > "$out/gen_cases.log"
python3 "$src.next/tests/cases/gen_cases.py" --window 2048 > "$out/gen_cases_2k.log"
mv "$src.next" "$src"

# The design description names files from the project root, so its paths into
# the copied folders take the copy's prefix. The bench reads its case files
# from the folder that CASES_DIR names, and keeps the design's own defines.
for design in $designs; do
  python3 - "$src" "$folders" "$design" > "$out/$design.json" <<'PYTHON'
import json
import sys

src, folders, name = sys.argv[1], sys.argv[2].split(), sys.argv[3]
design = json.load(open(f"{src}/designs/{name}.json"))
bench = design["bench"]


def moved(path):
    return f"{src}/{path}" if path.split("/")[0] in folders else path


for table in (design, bench):
    for key in ("files", "inc", "data"):
        if key in table:
            table[key] = [moved(path) for path in table[key]]
design["model"] = moved(design["model"])

cases = [path for path in bench["data"] if path.startswith(f"{src}/tests/cases")]
if len(cases) != 1:
    sys.exit(f"{name}: the bench names {len(cases)} case folders, not one")
bench["defines"] = bench.get("defines", []) + [f'CASES_DIR="{cases[0]}"']
print(json.dumps(design, indent=2))
PYTHON
done

echo "$inputs" > "$out/inputs"
echo "eco sources: $src, $out/rld_slice.json and $out/rld_slice_2k.json written"
