#!/bin/sh
# Builds and runs the crossbar's bank-read latency test in Verilator
set -eu

# The argument _2k selects the 2K-window derivative, with its own build folder.
variant=
if [ "${1:-}" = _2k ]; then
  variant=_2k
  shift
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
build=$root/build/xbar_latency$variant
mkdir -p "$build"

defines=
bank=RM_IHPSG13_1P_512x64_c2_bm_bist
if [ -n "$variant" ]; then
  defines=-DRLD_2K
  bank=RM_IHPSG13_1P_1024x64_c2_bm_bist
fi

# The kit's SRAM model needs FUNCTIONAL to leave out its timing checks, and
# the crossbar's clock gate cell comes from the kit's cell library.
verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL $defines \
  --top-module rld_xbar_latency_tb -Mdir "$build" -o xbar_latency \
  -y "$root/rtl" \
  "$root/rtl/rld_pkg.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/$bank.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/xbar_latency/rld_xbar_latency_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/xbar_latency"
