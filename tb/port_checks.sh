#!/usr/bin/env bash
# Bench runs with the checks at the partition ports
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/port_checks}
jobs=${JOBS:-4}
mkdir -p "$build"

for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "port checks: $tool not found" >&2
    exit 1
  fi
done

# sources, runs and fabric period from design.json
mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
PY
)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#sources[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "port checks: no sources or runs in design.json" >&2
  exit 1
fi

# cell and macro models, then the port checks around the bench
models=(models/*.sv)
checks=(tb/flurries_tb_parity_check.sv tb/flurries_tb_bound_check.sv tb/flurries_tb_ports.sv)
for file in "${sources[@]}" "${models[@]}" "${checks[@]}"; do
  if [ ! -f "$file" ]; then
    echo "port checks: missing $file" >&2
    exit 1
  fi
done

# build
echo "port checks: building in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
  --Mdir "$build/obj" --top-module flurries_tb_ports -o bench \
  -Itb -Irtl/lib -Irtl/slice -Irtl/rerank -Irtl/core -Irtl/top \
  "${models[@]}" "${sources[@]}" "${checks[@]}" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
  echo "port checks: the bench does not build, see $build/build.log" >&2
  tail -n 20 "$build/build.log" >&2
  exit 1
fi

# run each plusargs entry of the bench
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" $run "+period_ns=$period" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^PORT CHECKS PASS' "$log" \
     && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $code), see $log"
    grep -m 3 'BENCH FAIL' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
  grep -E '(parity wait|bound loop): [0-9]+ ' "$log" | sed 's/^/      /'
done

if [ $failed -ne 0 ]; then
  echo "port checks: $failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "port checks: all ${#runs[@]} runs passed"
