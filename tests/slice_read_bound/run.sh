#!/bin/sh
# Builds and runs the slice's bank-read bound test in Verilator
set -eu

# Further arguments go to Verilator, such as +define+BAD_EXPECT. RTL may name
# an RTL folder other than rtl/, such as a broken scratch copy.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root/rtl}" && pwd)
kit=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
build=$root/build/slice_read_bound
mkdir -p "$build"

# The kit's SRAM models need FUNCTIONAL to leave out their timing checks, and
# the engines' clock gate cell comes from the kit's cell library.
verilator --binary --timing --assert -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL "$@" \
  --top-module rld_slice_read_bound_tb -Mdir "$build" -o slice_read_bound \
  -y "$rtl" \
  "$rtl/rld_pkg.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/slice_read_bound/rld_slice_read_bound_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/slice_read_bound"
