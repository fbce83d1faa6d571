#!/usr/bin/env bash
# Credit overflow line mutants
set -u -o pipefail

# Settings from tb/tb.mk
: "${SIM_VERILATE:?set SIM_VERILATE to the simulator's Verilator command}"
: "${RTL_FILES:?set RTL_FILES to the design's files}"
: "${TB_MODELS:?set TB_MODELS to the bench's macro models}"
: "${TB_FILES:?set TB_FILES to the bench's files}"
: "${TB_RUNS:?set TB_RUNS to the bench runs}"
TB_TOP=${TB_TOP:-tb_issue_engine}
TB_PERIOD_NS=${TB_PERIOD_NS:-1.111}
OUT_DIR=${LINE_MUTANTS_DIR:-build/line_mutants}
JOBS=${LINE_MUTANTS_JOBS:-4}
BUILD_THREADS=${LINE_MUTANTS_THREADS:-2}

AQ=rtl/action_queue.sv
PL=rtl/prog_loader.sv

# Mutant table: name, file, unique text, its replacement, runs that must catch it
names=()
files=()
texts=()
replacements=()
runs=()

mutant() {
  names+=("$1")
  files+=("$2")
  texts+=("$3")
  replacements+=("$4")
  runs+=("$5")
}

mutant aq_and_to_or "$AQ" \
  "assign err_credit_overflow = credit_return & (free_q" \
  "assign err_credit_overflow = credit_return | (free_q" stray,latency
mutant aq_equal_to_not_equal "$AQ" \
  "credit_return & (free_q == 8'(CREDITS));" \
  "credit_return & (free_q != 8'(CREDITS));" stray,latency
mutant aq_credits_less_one "$AQ" \
  "credit_return & (free_q == 8'(CREDITS));" \
  "credit_return & (free_q == 8'(CREDITS - 1));" stray,latency
mutant aq_count_above_credits "$AQ" \
  "credit_return & (free_q == 8'(CREDITS));" \
  "credit_return & (free_q == 8'(CREDITS + 1));" stray,latency
mutant aq_count_after_edge "$AQ" \
  "credit_return & (free_q == 8'(CREDITS));" \
  "credit_return & (credit_next == 8'(CREDITS));" stray,latency
mutant pl_set_without_bit7 "$PL" \
  "assign error_set = {err_credit_overflow, slot_conflict," \
  "assign error_set = {1'b0, slot_conflict," stray,core_reset
mutant pl_set_stuck_zero "$PL" \
  "assign error_set = {err_credit_overflow," \
  "assign error_set = 8'd0 & {err_credit_overflow," stray,core_reset
mutant pl_clear_without_bit7 "$PL" \
  "? cmd_wdata[7:0] : 8'd0;" \
  "? {1'b0, cmd_wdata[6:0]} : 8'd0;" stray,ahb_reset
mutant pl_clear_stuck_zero "$PL" \
  "? cmd_wdata[7:0] : 8'd0;" \
  "? 8'd0 : 8'd0;" stray,frame
mutant pl_clear_wins "$PL" \
  "error_q <= (error_q & ~error_clear) | error_set;" \
  "error_q <= (error_q | error_set) & ~error_clear;" stray
mutant pl_enable_without_bit7 "$PL" \
  "else if ((error_set != 8'd0) || (error_clear != 8'd0)) begin" \
  "else if ((error_set[6:0] != 7'd0) || (error_clear[6:0] != 7'd0)) begin" stray,core_reset
mutant pl_enable_or_to_and "$PL" \
  "(error_set != 8'd0) || (error_clear != 8'd0)" \
  "(error_set != 8'd0) && (error_clear != 8'd0)" stray,frame
mutant pl_enable_not_equal_to_equal "$PL" \
  "(error_set != 8'd0) ||" \
  "(error_set == 8'd0) ||" stray,frame
mutant pl_read_without_bit7 "$PL" \
  "register_rdata[7:0] = error_q;" \
  "register_rdata[6:0] = error_q[6:0];" stray,ahb_reset
mutant pl_reset_without_bit7 "$PL" \
  "error_q <= '0;" \
  "error_q[6:0] <= '0;" core_reset,stray
mutant pl_error_q_seven_bits "$PL" \
  "logic [7:0]   error_q;" \
  "logic [6:0]   error_q;" stray,core_reset
mutant pl_error_set_seven_bits "$PL" \
  "logic [7:0]   error_set;" \
  "logic [6:0]   error_set;" stray,core_reset
mutant pl_error_clear_seven_bits "$PL" \
  "logic [7:0]   error_clear;" \
  "logic [6:0]   error_clear;" stray,ahb_reset

# Add mutants from LINE_MUTANTS_EXTRA, one a line, as
# NAME::FILE::TEXT::REPLACEMENT::RUNS with the runs joined by commas
if [ -n "${LINE_MUTANTS_EXTRA:-}" ]; then
  while IFS= read -r line; do
    [ -z "$line" ] && continue
    rest=$line
    fields=()
    while [[ $rest == *::* ]]; do
      fields+=("${rest%%::*}")
      rest=${rest#*::}
    done
    fields+=("$rest")
    if [ ${#fields[@]} -ne 5 ]; then
      echo "line-mutants: extra mutant '$line' needs NAME::FILE::TEXT::REPLACEMENT::RUNS"
      exit 2
    fi
    mutant "${fields[@]}"
  done <<<"$LINE_MUTANTS_EXTRA"
fi

# Keep only the mutants that LINE_MUTANTS_ONLY names, joined by commas
if [ -n "${LINE_MUTANTS_ONLY:-}" ]; then
  keep=",$LINE_MUTANTS_ONLY,"
  for i in "${!names[@]}"; do
    if [[ $keep != *",${names[$i]},"* ]]; then
      unset 'names[i]' 'files[i]' 'texts[i]' 'replacements[i]' 'runs[i]'
    fi
  done
  names=("${names[@]}")
  files=("${files[@]}")
  texts=("${texts[@]}")
  replacements=("${replacements[@]}")
  runs=("${runs[@]}")
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "line-mutants: no mutant selected"
  exit 2
fi

# Escape a text for a sed pattern, and a replacement for its right side
pattern_of() { printf '%s' "$1" | sed 's/[]\/$*.^[]/\\&/g'; }
replacement_of() { printf '%s' "$1" | sed 's/[\/&]/\\&/g'; }

copy_rtl() {
  rm -rf "$1"
  mkdir -p "$1/rtl" "$1/logs"
  cp rtl/*.sv "$1/rtl/"
}

# Make every copy first, so that a text that matches nothing stops the script
# before any build
echo "line-mutants: ${#names[@]} mutants, copies under $OUT_DIR"
mkdir -p "$OUT_DIR"
copy_rtl "$OUT_DIR/no_mutant"
bad=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  file=${files[$i]}
  dir=$OUT_DIR/$name
  copy_rtl "$dir"
  if [ ! -f "$file" ]; then
    echo "line-mutants: $name names $file, which does not exist"
    bad=$((bad + 1))
    continue
  fi
  matches=$(grep -cF -- "${texts[$i]}" "$file")
  if [ "$matches" -ne 1 ]; then
    echo "line-mutants: $name: '${texts[$i]}' matches $matches lines of $file, one is due"
    bad=$((bad + 1))
    continue
  fi
  sed -i "s/$(pattern_of "${texts[$i]}")/$(replacement_of "${replacements[$i]}")/" "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo "line-mutants: $name: the sed left $file unchanged"
    bad=$((bad + 1))
  fi
done
if [ $bad -ne 0 ]; then
  echo "line-mutants: $bad mutants could not be applied, nothing built"
  exit 1
fi

# Build the bench on one copy
build() {
  local dir=$1
  local rtl=()
  for f in $RTL_FILES; do rtl+=("$dir/$f"); done
  $SIM_VERILATE --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$BUILD_THREADS" --build-jobs "$BUILD_THREADS" \
    --top-module "$TB_TOP" -Mdir "$dir/verilator" -o "$TB_TOP" $TB_MODELS "${rtl[@]}" $TB_FILES >"$dir/build.log" 2>&1
}

# Run one bench run, pass or fail as make tb judges it
run_one() {
  local dir=$1
  local run=$2
  local args log
  args=$(echo "$run" | sed 's/^/+/; s/,/ +/g')
  log=$dir/logs/$run.log
  # shellcheck disable=SC2086
  "$dir/verilator/$TB_TOP" $args +period_ns="$TB_PERIOD_NS" >"$log" 2>&1
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

# Build a mutant and run its runs until one fails; write the verdict
check_mutant() {
  local name=$1
  local run_list=$2
  local dir=$OUT_DIR/$name
  local run
  if ! build "$dir"; then
    echo "NOT BUILT, see $dir/build.log" >"$dir/verdict"
  else
    echo "SURVIVED $run_list" >"$dir/verdict"
    for run in ${run_list//,/ }; do
      [[ $run == test=* ]] || run="test=$run"
      if ! run_one "$dir" "$run"; then
        echo "caught by $run: $(grep -m1 'BENCH FAIL' "$dir/logs/$run.log" | cut -c1-100)" >"$dir/verdict"
        break
      fi
    done
  fi
  echo "line-mutants: $name done, $(cut -d: -f1 "$dir/verdict")"
}

# Build the copy with no change and run every run
check_clean() {
  local dir=$OUT_DIR/no_mutant
  local run
  local failed=""
  if ! build "$dir"; then
    echo "build failed" >"$dir/verdict"
    return
  fi
  for run in $TB_RUNS; do
    run_one "$dir" "$run" || failed="$failed $run"
  done
  if [ -z "$failed" ]; then
    echo "all runs pass" >"$dir/verdict"
  else
    echo "FAILED$failed" >"$dir/verdict"
  fi
  echo "line-mutants: no_mutant done, $(cat "$dir/verdict")"
}

# Start the jobs, at most JOBS at once
start=$(date +%s)
echo "line-mutants: building on $JOBS jobs of $BUILD_THREADS threads"
active=0
check_clean &
active=$((active + 1))
for i in "${!names[@]}"; do
  while [ $active -ge "$JOBS" ]; do
    wait -n
    active=$((active - 1))
  done
  echo "line-mutants: ${names[$i]} started"
  check_mutant "${names[$i]}" "${runs[$i]}" &
  active=$((active + 1))
done
wait

# Report one line a mutant
caught=0
survived=0
clean=$(cat "$OUT_DIR/no_mutant/verdict" 2>/dev/null || echo "no verdict")
printf '%-30s %s\n' no_mutant "$clean"
for i in "${!names[@]}"; do
  verdict=$(cat "$OUT_DIR/${names[$i]}/verdict" 2>/dev/null || echo "SURVIVED, no verdict")
  if [[ $verdict == caught* ]]; then
    caught=$((caught + 1))
  else
    survived=$((survived + 1))
  fi
  printf '%-30s %s\n' "${names[$i]}" "$verdict"
done
echo "line-mutants: $caught of ${#names[@]} caught, $survived not caught, $(($(date +%s) - start)) s"

if [ "$clean" != "all runs pass" ]; then
  echo "line-mutants: the copy with no mutant does not pass every run"
  exit 1
fi
[ $survived -eq 0 ]
