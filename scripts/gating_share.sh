#!/usr/bin/env bash
set -u

fail() {
  echo "GATING FAIL: $*"
  exit 1
}

# INPUTS
[ $# -ge 1 ] || fail "usage: scripts/gating_share.sh NETLIST [TOP]"
NETLIST=$(realpath -s "$1")
TOP=${2:-malanga_tof}
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || fail "cannot enter $ROOT"
START=$SECONDS
[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
LIBERTY=(
  "$LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$LIBS/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$LIBS/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)
for file in "${LIBERTY[@]}" scripts/gating_share.tcl; do
  [ -f "$file" ] || fail "missing $file"
done
WORK=build/checks/gating
mkdir -p "$WORK" || fail "cannot create $WORK"

# TRACE
GATING_LIBERTY="${LIBERTY[*]}" GATING_NETLIST=$NETLIST GATING_TOP=$TOP \
  timeout 900 sta -no_splash -threads 1 -exit scripts/gating_share.tcl > "$WORK/gating.log" 2>&1
STATUS=$?
grep '^GATING' "$WORK/gating.log"
[ $STATUS -eq 0 ] || fail "sta exited with $STATUS, see $WORK/gating.log"

# VERDICT
TARGET=90
# A cell missing from Liberty is only a link warning, and its registers would drop out of the count.
if grep -q -i -E '^(error|warning)' "$WORK/gating.log"; then
  grep -i -E '^(error|warning)' "$WORK/gating.log" | head -5
  fail "sta reported errors or warnings, see $WORK/gating.log"
fi
COUNTS=$(sed -n 's/^GATING flops \([0-9]*\), latches \([0-9]*\), gated \([0-9]*\), untraced \([0-9]*\)$/\1 \2 \3 \4/p' "$WORK/gating.log")
[ -n "$COUNTS" ] || fail "no register count in $WORK/gating.log"
read -r FLOPS LATCHES GATED UNTRACED <<< "$COUNTS"
[ $((FLOPS + LATCHES)) -gt 0 ] || fail "no registers found in $NETLIST"
[ "$UNTRACED" -eq 0 ] || fail "$UNTRACED clock pins could not be traced to a clock port"

TIME=$((SECONDS - START))
SHARE=$(awk -v gated="$GATED" -v total=$((FLOPS + LATCHES)) 'BEGIN { printf "%.2f", 100 * gated / total }')
if awk -v share="$SHARE" -v target=$TARGET 'BEGIN { exit !(share >= target) }'; then
  echo "GATING PASS: $GATED of $((FLOPS + LATCHES)) registers behind a clock gate, $SHARE % >= $TARGET %, ${TIME} s"
else
  fail "$GATED of $((FLOPS + LATCHES)) registers behind a clock gate, $SHARE % < $TARGET %, ${TIME} s"
fi
