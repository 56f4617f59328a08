#!/usr/bin/env bash
set -u

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

NETLIST=
[ $# -ge 1 ] && NETLIST=$(realpath -s "$1")
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT" || fail "cannot enter $ROOT"
START=$SECONDS

# TOOLS AND KIT
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
VERSION=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ -n "$VERSION" ] || fail "cannot read the iverilog version"
[ "$VERSION" -ge 13 ] || fail "iverilog $VERSION on PATH, 13 or later is needed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS=(
  "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAMS/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "${SRAM_MODELS[@]}" tests/xprop_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# DESIGN SOURCES
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  SOURCES=("$NETLIST")
  WORK=build/checks/xprop_netlist
  LABEL="netlist $NETLIST"
else
  [ -f design.json ] || fail "missing design.json"
  mapfile -t SOURCES < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  [ ${#SOURCES[@]} -gt 0 ] || fail "design.json lists no files"
  WORK=build/checks/xprop_rtl
  LABEL="RTL of design.json"
fi
rm -rf "$WORK"
mkdir -p "$WORK" || fail "cannot create $WORK"

# CELL MODELS
# The kit's flip-flop models change Q with no delay, so a register behind a clock tree or gate can take
# its neighbour's new value in the same time step. Q and Q_N get 0.1 ns to keep the old value.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$CELLS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell_qdelay.v" || fail "cannot write cell models"
PATCHED=$(grep -c 'buf #0.1 (Q' "$WORK/sg13g2_stdcell_qdelay.v")
[ "$PATCHED" -gt 0 ] || fail "no flip-flop output found to delay in $CELLS/sg13g2_stdcell.v"

# COMPILE
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$WORK/xprop.vvp" \
  "${SRAM_MODELS[@]}" \
  -l "$WORK/sg13g2_stdcell_qdelay.v" -l "$CELLS/sg13g2_udp.v" \
  "${SOURCES[@]}" tests/xprop_tb.sv > "$WORK/compile.log" 2>&1
STATUS=$?
grep -E "error|sorry" "$WORK/compile.log" | grep -v -E "ifnone|constant selects" | head -20
[ $STATUS -eq 0 ] || fail "iverilog exited with $STATUS, see $WORK/compile.log"

# SIMULATE
timeout 900 vvp -n "$WORK/xprop.vvp" > "$WORK/sim.log" 2>&1
STATUS=$?
grep '^XPROP' "$WORK/sim.log"
[ $STATUS -eq 0 ] || fail "vvp exited with $STATUS, see $WORK/sim.log"

# VERDICT
# The core reset synchroniser has no reset pin, so the RTL's assertions see unknowns for the first two
# core edges. Assertion errors before the monitor is armed are counted but do not fail the run.
VERDICT=$(awk '
  /^XPROP armed at [0-9]+ ps$/ { armed = $4; next }
  /^XPROP PASS$/ { pass++; next }
  /^XPROP FAIL/ { failed++; next }
  /^XPROP / { next }
  /^ERROR: / { error = 1; next }
  error && /^ +Time: [0-9]+ / {
    error = 0
    if (armed != "" && $2 + 0 >= armed + 0) late++; else early++
    next
  }
  /^tests\/xprop_tb\.sv:[0-9]+: \$finish called at / { finished++; next }
  { other++; if (other <= 5) print "unparsed: " $0 > "/dev/stderr" }
  END {
    reason = ""
    if (failed) reason = reason " testbench verdict FAIL;"
    if (late) reason = reason " assertion after reset;"
    if (other) reason = reason " unparsed lines;"
    if (armed == "" || pass + failed != 1 || finished != 1 || error) reason = reason " run incomplete;"
    printf "%s %d %d %d%s\n", reason == "" ? "PASS" : "FAIL", early, late, other, reason
  }
' "$WORK/sim.log")
read -r RESULT EARLY LATE UNPARSED REASON <<< "$VERDICT"
TIME=$((SECONDS - START))
echo "XPROP assertion errors before reset acted: $EARLY, after: $LATE, unparsed lines: $UNPARSED"
[ "$RESULT" = PASS ] || fail "$LABEL, ${REASON%;}, ${TIME} s"
echo "XPROP PASS: $LABEL, ${TIME} s"
