#!/bin/sh
# Builds and runs the row controller's close-mark test in Verilator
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
kit=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
build=$root/build/owntests/close_marks$variant
mkdir -p "$build"

defines=
directory=RM_IHPSG13_1P_256x16_c2_bm_bist
if [ -n "$variant" ]; then
  defines=-DRLD_2K
  directory=RM_IHPSG13_1P_512x16_c2_bm_bist
fi

# The kit's SRAM model needs FUNCTIONAL to leave out its timing checks, and
# the controller's clock gate cell comes from the kit's cell library.
verilator --binary --timing -Wno-fatal -j "${JOBS:-4}" -DFUNCTIONAL $defines \
  --top-module rld_close_marks_tb -Mdir "$build" -o close_marks \
  "$rtl/rld_pkg.sv" \
  "$rtl/rld_clock_gate.sv" \
  "$rtl/rld_fifo.sv" \
  "$rtl/rld_prior_queue.sv" \
  "$rtl/rld_dir_sram.sv" \
  "$rtl/rld_row_ctrl.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/$directory.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$root/tests/close_marks/rld_close_marks_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

"$build/close_marks"
