#!/bin/sh
# Scan shift simulation of a routed netlist in Icarus Verilog, with the kit's cell models
set -eu

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Netlists after the chain count hold the hard macros of the first, such as the
# engine's routed netlist for the slice.
[ $# -ge 3 ] || fail "usage: run.sh NETLIST TOP CHAINS [NETLIST...]"
netlist=$1
top=$2
chains=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/owntests/scan_shift/$top
mkdir -p "$out"

command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no cell models in $cells"
[ -f "$cells/sg13g2_udp.v" ] || fail "no cell primitives in $cells"
for file in "$netlist" "$@"; do
  [ -f "$file" ] || fail "no netlist $file"
done

# SRAM models of the macros that the netlists use
models=$out/srams.f
echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$models"
for macro in $(grep -ho '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" "$@" | sed 's/^ *//' | sort -u); do
  [ -f "$srams/$macro.v" ] || fail "no model of $macro in $srams"
  echo "$srams/$macro.v" >> "$models"
done

# chains as the netlist connects them
python3 "$root/tests/scan_shift/scan_chains.py" --top "$top" --chains "$chains" \
  --cells "$cells/sg13g2_stdcell.v" $(sed 's/^/--cells /' "$models") \
  "$netlist" "$@" > "$out/chains.txt" || fail "chains could not be traced"

off_chain=$(grep -c '^off_chain' "$out/chains.txt" || true)
plain=$(grep -c '^plain_flop' "$out/chains.txt" || true)
echo "$(sed -n 's/^scan_flops //p' "$out/chains.txt") scan flops, $(sed -n 's/^flops_on_chains //p' "$out/chains.txt") on the chains, $plain flops without scan"
grep '^plain_flop' "$out/chains.txt" | sed 's/^plain_flop /  without scan: /'
[ "$off_chain" -eq 0 ] || fail "$off_chain scan flops are on no chain from scan_in to scan_out"

# Shift time is set by the longest chain, so every chain must lie within 5 %
# of the mean length.
awk -f "$root/tests/scan_shift/balance.awk" "$out/chains.txt" || fail "the chains are not balanced"

# The kit's flops change Q in the same time step as their clock, so a flop
# further down the clock tree would take its neighbour's new value. A copy of
# the models gives Q and Q_N 100 ps, and hold is left to static timing.
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"

lengths=$(awk '$1 == "chain" { printf " +length%s=%s", $2, $3; if ($4 == 1) printf " +inverted%s", $2 }' "$out/chains.txt")

# The kit's SRAM models give their functional form with FUNCTIONAL defined.
iverilog -g2012 -DFUNCTIONAL -DSCAN_TOP="$top" -Prld_scan_shift_tb.CHAINS="$chains" \
  -s rld_scan_shift_tb -o "$out/scan_shift.vvp" \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell.v" $(cat "$models") \
  "$netlist" "$@" "$root/tests/scan_shift/rld_scan_shift_tb.sv" \
  > "$out/build.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/build.log" | tail -n 30; fail "the bench did not build"; }

vvp -n "$out/scan_shift.vvp" $lengths | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log" || fail "a chain did not shift its pattern intact"
