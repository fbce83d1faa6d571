#!/usr/bin/env bash
# The bench's latency run on the RTL at core clock periods around the
# specification's, against the fixed fabric clock. The run's queue-depth pass
# with STATUS read while every credit is out compares its peak with the pass
# without the read; this probe shows for which periods, and so for which
# phases of the fabric crossing, that comparison holds. It prints a table and
# fails only when a run can't be read.
set -u -o pipefail

BENCH=${1:?give the RTL bench binary}
OUT_DIR=${LATENCY_PHASE_DIR:-build/latency_phase}
PERIODS=${LATENCY_PHASE_PERIODS:-$(seq -f %.3f 1.100 0.001 1.120)}
JOBS=${LATENCY_PHASE_JOBS:-7}
mkdir -p "$OUT_DIR"

run() {
  "$BENCH" +test=latency +period_ns="$1" >"$OUT_DIR/latency_$1.log" 2>&1
}
export -f run
export BENCH OUT_DIR
printf '%s\n' $PERIODS | xargs -P "$JOBS" -I{} bash -c 'run {}'

status=0
printf '%-10s %-7s %-12s %-22s %s\n' period verdict "program 2" "peaks (plain, STATUS)" "longest result (plain, STATUS)"
for period in $PERIODS; do
  log=$OUT_DIR/latency_$period.log
  load=$(sed -n 's/^\[\([0-9]*\)\] loading program: frame length 32.*/\1/p' "$log" | head -1)
  peaks=($(sed -n 's/.*queue depth: peak \([0-9]*\) entries.*/\1/p' "$log"))
  longest=($(sed -n 's/.*queue depth: peak [0-9]* entries, longest result \([0-9]*\) cycles.*/\1/p' "$log"))
  if grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=unread
    status=1
  fi
  if [ -z "$load" ] || [ ${#peaks[@]} -lt 2 ] || [ ${#longest[@]} -lt 2 ]; then
    echo "latency_phase: $log lacks the program load or the two queue-depth passes"
    status=1
    continue
  fi
  printf '%-10s %-7s %-12s %-22s %s\n' "$period" "$verdict" "$load" "${peaks[0]}, ${peaks[1]}" "${longest[0]}, ${longest[1]}"
done
exit $status
