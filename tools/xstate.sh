#!/bin/sh
# Four-state simulation of the slice in Poppy: no control output unknown after reset

set -eu

# The argument _2k selects the 2K-window derivative, with its own build
# folder and cases. An RTL folder other than rtl/, such as a broken scratch
# copy, may follow.
variant=
if [ "${1:-}" = _2k ]; then
  variant=_2k
  shift
fi

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${XSTATE_OUT:-$root/build/xstate$variant}

fail() {
  echo "XSTATE FAIL: $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -d "$kit/sg13g2_sram/verilog" ] || fail "no SRAM models in $kit"
design=$root/designs/rld_slice$variant.json
[ -f "$design" ] || fail "no design description $design"
cases=tests/cases$variant

mkdir -p "$out"
list=$out/files.f

# The kit's SRAM models give their functional form with FUNCTIONAL defined, and
# the clock gate cell needs the kit's primitives.
echo "-D FUNCTIONAL" > "$list"
if [ -n "$variant" ]; then
  echo "-D RLD_2K" >> "$list"
fi
echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$list"
python3 - "$design" "$kit/sg13g2_sram/verilog" "$rtl" >> "$list" <<'LIST' || fail "no file list"
import json
import os
import sys

design_file, models, rtl = sys.argv[1:]
with open(design_file) as source:
    design = json.load(source)
for macro in design["macros"]:
    model = os.path.join(models, macro + ".v")
    if os.path.exists(model):
        print(model)
for path in design["files"]:
    rtl_file = os.path.join(rtl, os.path.basename(path))
    if not os.path.exists(rtl_file):
        sys.exit(f"{rtl_file} is missing")
    print(rtl_file)
LIST
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$list"
echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$list"
echo "$root/tests/xstate/rld_xstate_tb.sv" >> "$list"

status=0
for run in "+case=reset +stall=30 +seed=1" "+case=random +stall=50 +seed=2"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  if (cd "$root" && poppy sim -f "$list" --top rld_xstate_tb --threads 1 $run +cases=$cases) > "$log" 2>&1 \
      && tail -n 1 "$log" | grep -q "^XSTATE PASS"; then
    echo "pass $name: $(grep '^case ' "$log")"
  else
    echo "FAIL $name: $(grep -m 1 -E 'XSTATE FAIL|rror' "$log" || tail -n 1 "$log")"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "XSTATE PASS"
else
  echo "XSTATE FAIL: see $out"
fi
exit "$status"
