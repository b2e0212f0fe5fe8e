#!/bin/sh
# Builds and runs the row map test against the model in Verilator
set -eu

# The argument _2k selects the 2K-window derivative, with its own build
# folder. Further arguments go to Verilator. RTL and MODEL may name folders
# other than rtl/ and model/, such as a scratch copy with a changed map.
variant=
if [ "${1:-}" = _2k ]; then
  variant=_2k
  shift
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root/rtl}" && pwd)
model=$(cd "${MODEL:-$root/model}" && pwd)
kit=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
build=$root/build/bank_map$variant
mkdir -p "$build"

defines=
window=1024
if [ -n "$variant" ]; then
  defines=-DRLD_2K
  window=2048
fi

python3 "$root/tests/bank_map/model_map.py" --window $window --model "$model" "$build/model_map.txt"

# The kit's SRAM model needs FUNCTIONAL to leave out its timing checks, and
# the clock gate cell comes from the kit's cell library.
verilator --binary --timing --assert -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL $defines "$@" \
  --top-module rld_bank_map_tb -Mdir "$build" -o bank_map \
  -y "$rtl" \
  "$rtl/rld_pkg.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/bank_map/rld_bank_map_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/bank_map" +map="$build/model_map.txt"
