#!/usr/bin/env bash
# Hand-off read-back of one level

set -u
level=${1:?usage: read_back.sh slice|rerank|top}
handoff=${HANDOFF:-build/handoff}
scripts=$(dirname "$0")
python=${PYTHON_EXE:-python3}
threads=${HANDOFF_THREADS:-2}
export READ_LEVEL=$level
export READ_DIR=$handoff/$level
export READ_WORK=$handoff/work/$level
design=flurries_$level
mkdir -p "$READ_WORK"

# The top links the partitions' hand-off views
if [ "$level" = top ]; then
  export READ_PARTITION_LEFS="$handoff/slice/flurries_slice.lef $handoff/rerank/flurries_rerank.lef"
  export READ_PARTITION_LIBS="$handoff/slice/flurries_slice_slow.lib $handoff/rerank/flurries_rerank_slow.lib"
fi

# Run one read-back, which passes on exit code 0 and its own PASS line
passed=0
failed=0
check() {
  local name=$1 tool=$2
  shift 2
  local log=$READ_WORK/$name.log
  echo "read_back: $level $name"
  timeout 1800 "$@" > "$log" 2>&1
  local status=$?
  grep -E "^$tool: " "$log"
  if [ $status -eq 0 ] && grep -q "^$tool: PASS" "$log"; then
    passed=$((passed + 1))
  else
    echo "read_back: FAIL, $level $name (exit $status, log $log)"
    grep -E "^(Error|\[ERROR)" "$log" | head -5
    failed=$((failed + 1))
  fi
}

openroad_session=(openroad -exit -no_init -no_splash -threads "$threads")
sta_session=(sta -no_init -no_splash -threads "$threads" -exit)

# Abstract and netlists
check abstract read_abstract "${openroad_session[@]}" "$scripts/read_abstract.tcl"
READ_KIND=logical READ_NETLIST=$READ_DIR/$design.v \
  check netlist read_netlist "${openroad_session[@]}" "$scripts/read_netlist.tcl"
READ_KIND=physical READ_NETLIST=$READ_DIR/${design}_physical.v \
  check netlist_physical read_netlist "${openroad_session[@]}" "$scripts/read_netlist.tcl"

# Liberty at every corner
for corner in slow typical fast; do
  other=""
  if [ "$level" != top ] && [ -n "${READ_OTHER_VIEWS:-}" ]; then
    other=$(ls "$READ_OTHER_VIEWS"/flurries_*_"$corner".lib 2>/dev/null)
  fi
  READ_CORNER=$corner READ_OTHER_LIBERTY=$other \
    check "liberty_$corner" read_liberty "${sta_session[@]}" "$scripts/read_liberty.tcl"
done

# Parasitics and constraints in every mode
for mode in func capture shift; do
  READ_MODE=$mode check "constraints_$mode" read_constraints "${sta_session[@]}" "$scripts/read_constraints.tcl"
done

# Layout
check gds read_gds "$python" "$scripts/read_gds.py" "$READ_DIR/$design.gds" "$design"

if [ $failed -eq 0 ]; then
  echo "read_back: PASS, $level, all $passed read-backs passed"
else
  echo "read_back: FAIL, $level, $failed of $((passed + failed)) read-backs failed"
  exit 1
fi
