#!/bin/sh
# Released sources with the patches of eco/series, under build/eco/src
set -eu

cd "$(dirname "$0")/.."
out=build/eco
src=$out/src
folders="rtl tb model tests designs"
patches=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' -e 's|^|eco/|' eco/series)

# The copy is taken from the committed tree, so a change in the work tree of a
# frozen folder never reaches it. It is built again only when that tree, a
# patch or this script has changed.
inputs=$(git rev-parse $(for folder in $folders; do printf 'HEAD:%s ' "$folder"; done); \
  sha256sum eco/series eco/sources.sh $patches)
if [ -f "$out/inputs" ] && [ -f "$out/rld_slice.json" ] && [ "$inputs" = "$(cat "$out/inputs")" ]; then
  echo "eco sources: inputs unchanged, $src kept"
  exit 0
fi

rm -rf "$out/inputs" "$out/rld_slice.json" "$src" "$src.next"
mkdir -p "$src.next"
git archive HEAD $folders | tar -x -C "$src.next"

# patches, without fuzz
for patch in $patches; do
  if ! patch -d "$src.next" -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -s -i "$PWD/$patch"; then
    echo "eco sources: $patch does not apply to the committed sources" >&2
    exit 1
  fi
done

# case files from the patched model and generator
python3 "$src.next/tests/cases/gen_cases.py" > "$out/gen_cases.log"
mv "$src.next" "$src"

# The design description names files from the project root, so its paths into
# the copied folders take the copy's prefix. The bench reads its case files
# from the folder that CASES_DIR names.
python3 - "$src" "$folders" > "$out/rld_slice.json" <<'PYTHON'
import json
import sys

src, folders = sys.argv[1], sys.argv[2].split()
design = json.load(open(f"{src}/designs/rld_slice.json"))


def moved(path):
    return f"{src}/{path}" if path.split("/")[0] in folders else path


for table in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        if key in table:
            table[key] = [moved(path) for path in table[key]]
design["model"] = moved(design["model"])
design["bench"]["defines"] = {"CASES_DIR": f'"{src}/tests/cases"'}
print(json.dumps(design, indent=2))
PYTHON

echo "$inputs" > "$out/inputs"
echo "eco sources: $src and $out/rld_slice.json written"
