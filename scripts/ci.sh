#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# count one finished step from its exit code and log
count() {
  local name=$1 code=$2 seconds=$3
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   $name FAILED in $seconds s; last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# run named steps one after another in the background, each step's
# name, exit code and time going to the chain's result file
chain() {
  local result=$1
  shift
  : > "$result"
  (
    while [ $# -gt 0 ]; do
      local name=$1 command=$2
      shift 2
      local start=$SECONDS
      bash -c "$command" > "$out/$name.log" 2>&1
      echo "$name $? $((SECONDS - start))" >> "$result"
    done
  ) &
}

# count the steps of finished chains, and a chain that ended early as failed
collect() {
  local result name code seconds
  for result in "$@"; do
    while read -r name code seconds; do
      count "$name" "$code" "$seconds"
    done < "$result"
  done
}

# The bench checks of the three levels (4 threads each) run beside the
# model, the own simulations and the port checks (one thread each). The
# three levels' flows then run side by side: the slice's through
# placement (8 threads), the re-rank's and the top's synthesis (one
# thread) with their early sign-off runs (3 threads each).
echo "== model, own simulations and port checks, beside the function checks of the three levels"
chain "$out/chain-small.result" \
  model "python3 model/test_model.py" \
  xsim-reset "make --no-print-directory xsim-reset" \
  xsim-capture "make --no-print-directory xsim-capture" \
  port-checks "make --no-print-directory port-checks" \
  view-budget "tclsh tests/view_budget_test.tcl"
small=$!
start=$SECONDS
declare -A jobs
for level in top slice rerank; do
  signoff run "signoff/flurries_$level.toml" --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/signoff-$level-function" > "$out/function-$level.log" 2>&1 &
  jobs[$level]=$!
done
for level in top slice rerank; do
  wait "${jobs[$level]}"
  count "function-$level" $? $((SECONDS - start))
done
wait $small
collect "$out/chain-small.result"
[ "$(wc -l < "$out/chain-small.result")" -eq 5 ] || count small-chain 1 0

echo "== flows of the three levels, side by side"
chain "$out/chain-slice.result" \
  flow-slice "make --no-print-directory ci-flow THREADS=8" \
  early-slice "signoff run signoff/flurries_slice.toml -j 6 --out $out/signoff-slice-early --early build/flow/slice/results/asap7/flurries_slice/base/3_place.odb"
slice=$!
chain "$out/chain-rerank.result" \
  synth-rerank "make --no-print-directory synth-rerank THREADS=8" \
  early-rerank "signoff run signoff/flurries_rerank.toml -j 3 --out $out/signoff-rerank-early --early build/flow/rerank/results/asap7/flurries_rerank/base/1_2_yosys.v"
rerank=$!
chain "$out/chain-top.result" \
  synth-top "make --no-print-directory synth-top THREADS=8" \
  early-top "signoff run signoff/flurries_top.toml -j 3 --out $out/signoff-top-early --early build/flow/top/results/asap7/flurries_top/base/1_2_yosys.v"
top=$!
wait $slice $rerank $top
collect "$out/chain-slice.result" "$out/chain-rerank.result" "$out/chain-top.result"
for chain_name in slice rerank top; do
  [ "$(wc -l < "$out/chain-$chain_name.result")" -eq 2 ] || count "$chain_name-chain" 1 0
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
