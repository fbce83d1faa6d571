#!/usr/bin/env bash
# Project sign-off scripts

set -u
cd "$(dirname "$0")/.."

SYNTH_NETLIST=${SYNTH_NETLIST:-build/synth/issue_engine.v}
FINAL_NETLIST=${FINAL_NETLIST:-build/layout/final.v}
FINAL_DEF=${FINAL_DEF:-build/layout/final.def}
FINAL_SPEF=${FINAL_SPEF:-build/layout/final.spef}
SDC=${SDC:-constraints/issue_engine.sdc}
DESIGN=${DESIGN:-design.json}
OUT=${OUT:-build/checks}

mkdir -p "$OUT"
passed=0
failed=0
summary=()

# Run one check, keep its log and a line of the figures that match a pattern
run_check() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$OUT/$name.log
  echo "signoff_scripts: $name: $*"
  if [ ! -f "$2" ]; then
    echo "signoff_scripts: $name: no script $2" | tee "$log"
    status=1
  else
    "$@" >"$log" 2>&1
    status=$?
  fi
  local figures
  figures=$(sed -n "s/^FIGURE \($pattern\) \(.*\)$/\1=\2/p" "$log" | tr '\n' ' ')
  if [ $status -eq 0 ] && ! grep -qx FAIL "$log"; then
    passed=$((passed + 1))
    summary+=("$(printf '%-13s PASS  %s' "$name" "$figures")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-13s FAIL  %s(log %s)' "$name" "$figures" "$log")")
  fi
}

# Pick the final netlist when there is one
netlist=$FINAL_NETLIST
power_args=()
if [ -f "$FINAL_NETLIST" ]; then
  [ -f "$FINAL_SPEF" ] && power_args=(--spef "$FINAL_SPEF")
else
  echo "signoff_scripts: no $FINAL_NETLIST, so gating and power read $SYNTH_NETLIST"
  netlist=$SYNTH_NETLIST
fi

# Parasitics for the clock report when the layout has them
clock_args=()
[ -f "$FINAL_SPEF" ] && clock_args=(--spef "SS=$FINAL_SPEF" --spef "FF=$FINAL_SPEF")

run_check gated_flops 'gated_flops_pct' python3 scripts/gated_flops.py "$netlist"
run_check power_idle 'idle_power_pct' python3 scripts/power_idle.py "$netlist" "$SDC" --design "$DESIGN" \
  "${power_args[@]}" --out "$OUT/power_idle"
run_check scan_shift 'scan_chain[0-9]*_length' python3 scripts/scan_shift.py "$FINAL_NETLIST" --out "$OUT/scan_shift"
run_check clock_report 'clock_[a-z_]*_insertion_max_ps\|clock_[a-z_]*_skew_setup_ps' \
  python3 scripts/clock_report.py "$FINAL_DEF" "$SDC" "${clock_args[@]}" --out "$OUT/clock_report"
run_check gate_enables 'gate_enable_worst_slack_ps\|pick_[a-z_]*' \
  python3 scripts/gate_enables.py "$FINAL_DEF" "$FINAL_SPEF" "$SDC" --out "$OUT/gate_enables"
run_check check_size 'cells\|macros' python3 scripts/check_size.py "$FINAL_NETLIST"
eco_args=()
[ -n "${SPARE_MAP_ECO:-}" ] && eco_args=(--eco "$SPARE_MAP_ECO")
run_check spare_map 'spare_[a-z_0-9]*' python3 scripts/spare_map.py "$FINAL_DEF" --start "${SPARE_START_DEF:-build/layout/3_spares.def}" \
  "${eco_args[@]}"
run_check check_vt 'slvt_pct' python3 scripts/check_vt.py "$FINAL_NETLIST"
run_check xcheck_rtl '[a-z_]*' bash scripts/xcheck.sh
run_check xcheck_netlist '[a-z_]*' bash scripts/xcheck.sh "$FINAL_NETLIST"

echo
for line in "${summary[@]}"; do
  echo "$line"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
