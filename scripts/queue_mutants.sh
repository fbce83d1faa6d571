#!/usr/bin/env bash
# Mutants of the queue, credit and STATUS lines, each on the latency run
# first and then the stray and same-bank runs, with the bench of the working
# tree or of a given commit. Comparing the verdicts of two benches shows what
# each one's queue-depth and credit checks catch.
# Runs scripts/line_mutants.sh with its own table of mutants; its exit status
# is line_mutants.sh's (1 when a mutant is not caught).
set -u -o pipefail

BENCH_COMMIT=${QUEUE_MUTANTS_BENCH:-}
OUT_DIR=${QUEUE_MUTANTS_DIR:-build/queue_mutants}
AQ=rtl/action_queue.sv
PL=rtl/prog_loader.sv

extra=$(cat <<LIST
q_depth_127::$AQ::assign accept0 = context_ok[0] & (count_q < 8'(DEPTH));::assign accept0 = context_ok[0] & (count_q < 8'(DEPTH - 1));::latency,stray,same_bank
q_port1_full_early::$AQ::((count_q < 8'(DEPTH - 1)) |::((count_q < 8'(DEPTH - 2)) |::latency,stray,same_bank
q_port1_full_late::$AQ::((count_q < 8'(DEPTH - 1)) |::((count_q < 8'(DEPTH)) |::latency,stray,same_bank
credit_pick_at_3::$AQ::credit_next_ok = (free_q >= 8'd4);::credit_next_ok = (free_q >= 8'd3);::latency,stray,same_bank
credit_pick_at_5::$AQ::credit_next_ok = (free_q >= 8'd4);::credit_next_ok = (free_q >= 8'd5);::latency,stray,same_bank
credit_return_pick_at_3::$AQ::credit_next_ok = (credit_up >= 8'd4);::credit_next_ok = (credit_up >= 8'd3);::latency,stray,same_bank
credit_one_pick_at_4::$AQ::credit_next_ok = (free_q >= 8'd5);::credit_next_ok = (free_q >= 8'd4);::latency,stray,same_bank
credit_two_picks_at_5::$AQ::credit_next_ok = (free_q >= 8'd6);::credit_next_ok = (free_q >= 8'd5);::latency,stray,same_bank
credit_count_130::$AQ::assign credit_up = (free_q == 8'(CREDITS)) ? 8'(CREDITS) : free_q + 8'd1;::assign credit_up = (free_q >= 8'(CREDITS - 1)) ? 8'(CREDITS - 1) : free_q + 8'd1;::latency,stray,same_bank
status_credits_plus_one::$PL::register_rdata[23:16] = free_credits;::register_rdata[23:16] = free_credits + 8'd1;::latency,stray,same_bank
status_credits_seven_bits::$PL::register_rdata[23:16] = free_credits;::register_rdata[22:16] = free_credits[6:0];::latency,stray,same_bank
LIST
)
only=$(printf '%s\n' "$extra" | sed 's/::.*//' | paste -sd, -)

tb_files=$TB_FILES
if [ -n "$BENCH_COMMIT" ]; then
  bench_dir=$OUT_DIR/bench_$BENCH_COMMIT
  rm -rf "$bench_dir"
  mkdir -p "$bench_dir"
  tb_files=""
  for f in $TB_FILES; do
    mkdir -p "$bench_dir/$(dirname "$f")"
    git show "$BENCH_COMMIT:$f" >"$bench_dir/$f" || { echo "queue-mutants: no $f at $BENCH_COMMIT"; exit 2; }
    tb_files="$tb_files $(realpath "$bench_dir/$f")"
  done
  echo "queue-mutants: the bench of $BENCH_COMMIT"
fi

LINE_MUTANTS_EXTRA=$extra LINE_MUTANTS_ONLY=$only TB_FILES=$tb_files LINE_MUTANTS_DIR=$OUT_DIR/mutants \
  bash scripts/line_mutants.sh
