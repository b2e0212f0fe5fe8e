#!/bin/sh
# Builds and runs the dispatcher's end-word count test in Verilator
set -eu

# The argument _2k selects the 2K-window derivative, with its own build
# folder. An RTL folder other than rtl/, such as a broken scratch copy, may
# follow.
variant=
if [ "${1:-}" = _2k ]; then
  variant=_2k
  shift
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
cells=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=$root/build/owntests/dispatch_counters$variant
mkdir -p "$build"

defines=
if [ -n "$variant" ]; then
  defines=-DRLD_2K
fi

# the dispatcher's clock gate cell comes from the kit's cell library
verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" $defines \
  --top-module rld_dispatch_counters_tb -Mdir "$build" -o dispatch_counters \
  "$rtl/rld_pkg.sv" \
  "$rtl/rld_clock_gate.sv" \
  "$rtl/rld_dispatch.sv" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/dispatch_counters/rld_dispatch_counters_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/dispatch_counters"
