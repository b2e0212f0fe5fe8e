#!/bin/sh
# Builds and runs the dispatcher's end-word count test in Verilator
set -eu

# An RTL folder other than rtl/, such as a broken scratch copy, may be given.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/owntests/dispatch_counters
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" \
  --top-module rld_dispatch_counters_tb -Mdir "$build" -o dispatch_counters \
  "$rtl/rld_pkg.sv" \
  "$rtl/rld_dispatch.sv" \
  "$root/tests/dispatch_counters/rld_dispatch_counters_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/dispatch_counters"
