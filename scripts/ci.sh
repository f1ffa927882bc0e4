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

# run one named step in the foreground
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  "$@" > "$out/$name.log" 2>&1
  count "$name" $? $((SECONDS - start))
}

step model python3 model/test_model.py
step xsim-reset make --no-print-directory xsim-reset
step xsim-capture make --no-print-directory xsim-capture
step port-checks make --no-print-directory port-checks
step view-budget tclsh tests/view_budget_test.tcl

# check the bench, coverage of the draw and mutants of every level side by side
echo "== function checks of the three levels, side by side"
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

step flow-slice make --no-print-directory ci-flow THREADS=8
step early-slice signoff run signoff/flurries_slice.toml -j 6 --out "$out/signoff-slice-early" \
  --early build/flow/slice/results/asap7/flurries_slice/base/3_place.odb
step synth-rerank make --no-print-directory synth-rerank THREADS=8
step early-rerank signoff run signoff/flurries_rerank.toml -j 6 --out "$out/signoff-rerank-early" \
  --early build/flow/rerank/results/asap7/flurries_rerank/base/1_2_yosys.v
step synth-top make --no-print-directory synth-top THREADS=8
step early-top signoff run signoff/flurries_top.toml -j 6 --out "$out/signoff-top-early" \
  --early build/flow/top/results/asap7/flurries_top/base/1_2_yosys.v

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
