#!/usr/bin/env bash
# The latency run's queue-depth checks, each seen to fail on a bad input.
# The bench's knobs +queue_skew_plain and +queue_skew_status hold the release
# of a pass back by extra core cycles. A move of whole frames leaves the
# engine's state unchanged, so the run must pass; other moves change the
# depths that the queue goes through, and each case below must fail with
# the message of the check it aims at. Exits 1 when a case goes otherwise.
set -u -o pipefail

BENCH=${1:?give the RTL bench binary}
PERIOD=${QUEUE_SPOIL_PERIOD:-1.111}
OUT_DIR=${QUEUE_SPOIL_DIR:-build/queue_check_spoil}
mkdir -p "$OUT_DIR"

status=0
# name | plusargs | expected verdict | text the failure must hold
cases=(
  "unchanged||pass|"
  "status pass 12 cycles late|+queue_skew_status=12|pass|"
  "status pass 3 cycles late|+queue_skew_status=3|FAIL|queue peak 125 with the STATUS read, 126 predicted by the pass without it"
  "plain pass 9 cycles late|+queue_skew_plain=9|FAIL|queue peak 126 with the STATUS read, 125 predicted by the pass without it"
  "both passes 9 cycles late|+queue_skew_plain=9 +queue_skew_status=9|FAIL|queue peak 125 with every credit out, the bound is 126"
  "status pass 1 cycle late|+queue_skew_status=1|FAIL|after the release with the STATUS read"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name args want text <<<"$entry"
  log="$OUT_DIR/$(echo "$name" | tr ' ' '_').log"
  # shellcheck disable=SC2086
  "$BENCH" +test=latency +period_ns="$PERIOD" $args >"$log" 2>&1
  if grep -q 'BENCH FAIL' "$log"; then
    got=FAIL
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    got=pass
  else
    got=unread
  fi
  message=$(grep -m1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL cycle [0-9]*: //')
  if [ "$got" = "$want" ] && { [ -z "$text" ] || grep -qF "$text" <<<"$message"; }; then
    printf 'ok    %-28s %-5s %s\n' "$name" "$got" "$message"
  else
    printf 'WRONG %-28s %-5s %s (wanted %s%s, log %s)\n' "$name" "$got" "$message" "$want" "${text:+: $text}" "$log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "queue checks: every case as expected" || echo "queue checks: FAIL"
exit $status
