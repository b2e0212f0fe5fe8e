#!/bin/sh
# Builds and runs the slice's bank-read bound test in Verilator
set -eu

# The argument _2k selects the 2K-window derivative, with its own build
# folder. Further arguments go to Verilator, such as +define+BAD_EXPECT. RTL
# may name an RTL folder other than rtl/, such as a broken scratch copy.
variant=
if [ "${1:-}" = _2k ]; then
  variant=_2k
  shift
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root/rtl}" && pwd)
kit=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
build=$root/build/slice_read_bound$variant
mkdir -p "$build"

defines=
bank=RM_IHPSG13_1P_512x64_c2_bm_bist
directory=RM_IHPSG13_1P_256x16_c2_bm_bist
if [ -n "$variant" ]; then
  defines=-DRLD_2K
  bank=RM_IHPSG13_1P_1024x64_c2_bm_bist
  directory=RM_IHPSG13_1P_512x16_c2_bm_bist
fi

# The kit's SRAM models need FUNCTIONAL to leave out their timing checks, and
# the engines' clock gate cell comes from the kit's cell library. The engine
# and slice files are named, since the derivative's module names differ from
# their file names.
verilator --binary --timing --assert -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL $defines "$@" \
  --top-module rld_slice_read_bound_tb -Mdir "$build" -o slice_read_bound \
  -y "$rtl" \
  "$rtl/rld_pkg.sv" \
  "$rtl/rld_engine.sv" \
  "$rtl/rld_slice.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/$bank.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/$directory.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/slice_read_bound/rld_slice_read_bound_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/slice_read_bound"
