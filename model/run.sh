#!/bin/bash
# Protocol model runs
set -e

model_dir=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$model_dir/../build/model}
threads=4
limit=300
mkdir -p "$build"
cd "$build"
command -v rumur > /dev/null || { echo "model: rumur not installed (apt-get install rumur)"; exit 1; }
echo "model: $(rumur --version)"

# Translate, compile and check one setting of a model
check() {
  local model=$1 name=$2 expect=$3
  shift 3
  cp "$model_dir/$model.m" "$name.m"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    grep -q "^  $key: " "$name.m" || { echo "model: $name: no constant $key"; exit 1; }
    sed -i "s/^  $key: .*;/  $key: $value;/" "$name.m"
  done
  echo "model: $name ($model $*)"
  rumur --threads $threads "$name.m" -o "$name.c" > /dev/null
  cc -O2 -mcx16 -o "$name" "$name.c" -lpthread
  local start=$SECONDS status=0
  timeout $limit "./$name" > "$name.log" || status=$?
  local explored
  explored=$(grep -o "[0-9]* states, [0-9]* rules fired" "$name.log" || echo "no summary")
  if [ $status -eq 124 ]; then
    echo "model: $name FAIL did not finish in $limit s"
    exit 1
  fi
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q "No error found" "$name.log"; then
      grep -m1 -E "Assertion failed|invariant .* failed|violated|deadlock" "$name.log" || true
      echo "model: $name FAIL ($explored, log $build/$name.log)"
      exit 1
    fi
    echo "model: $name pass, $explored, $((SECONDS - start)) s"
  else
    if [ $status -eq 0 ] || ! grep -q "$expect" "$name.log"; then
      echo "model: $name FAIL, expected \"$expect\" (log $build/$name.log)"
      exit 1
    fi
    echo "model: $name fails as expected: $expect"
  fi
}

# Message model
check messages messages pass
check messages messages_reset pass CORE_RESETS=true
check messages messages_faults pass STRAY_RESULTS=1 STRAY_DONES=1 ACTIONS=1
check messages messages_repeat pass STRAY_RESULTS=1 DUPLICATE_RESULTS=true EXCUSE_REPEAT=true ACTIONS=1

# Pipeline model
check pipeline pipeline pass
check pipeline pipeline_lead pass DONE_LEAD=2

# Broken settings, each must fail
if [ "$1" = --broken ]; then
  owed="key reads a field that is still owed"
  check messages broken_pending "$owed" PENDING_CHECK=false
  check messages broken_early_done "$owed" EARLY_DONES=true
  check messages broken_hidden_done "$owed" STRAY_DONES=1 HIDDEN_DONES=true ACTIONS=1
  check messages broken_drain "sticky error only after a fault" CORE_RESETS=true DRAIN=false
  check messages broken_duplicate "table acted twice" STRAY_RESULTS=1 DUPLICATE_RESULTS=true ACTIONS=1
  check messages broken_overflow_flag "repeated action flagged by the drain" STRAY_RESULTS=1 DUPLICATE_RESULTS=true EXCUSE_REPEAT=true FLAG_CREDIT_OVERFLOW=false ACTIONS=1
  check messages broken_lost "every packet retires" STRAY_RESULTS=1 EXCUSE_LOST=false ACTIONS=1
  check messages duplicate_recheck pass STRAY_RESULTS=1 DUPLICATE_RESULTS=true OUTPUT_RECHECK=true ACTIONS=1
  check pipeline broken_pick_pending "$owed" PENDING_CHECK=false
  check pipeline broken_late_claim "$owed" LATE_CLAIM=true
  check pipeline broken_clear "$owed" CLEAR_ON_LAST_DONE=true
  check pipeline broken_key_order "$owed" KEY_AFTER_ACTION=true
  check pipeline broken_done_lead "$owed" DONE_LEAD=3
fi

echo "model: all runs as expected"
