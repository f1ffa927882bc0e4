#!/usr/bin/env bash
# Scan shift simulation of one level
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: run_scan.sh LEVEL BUILD_DIR NETLIST..." >&2
  exit 2
fi
level=$1
build=$2
shift 2
netlists=("$@")
repo=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "scan: FAIL, $*"
  exit 1
}

case $level in
  slice|rerank) chains=2 ;;
  top) chains=12 ;;
  *) fail "unknown level $level" ;;
esac

# Check the tools and inputs
for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models=(
  AO22x2_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R INVx2_ASAP7_75t_R
  cluster_pll fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64
)
sources=()
for model in "${models[@]}"; do
  sources+=("$repo/models/$model.sv")
done
for file in "${netlists[@]}" "${sources[@]}" "$repo/scripts/scan/${level}_dut.sv" "$repo/scripts/scan/scan_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Count the scan flops, which every chain together must hold
#
# At the top, each partition netlist counts once for every copy of it that
# the top netlist places.
flops=0
longest=0
for netlist in "${netlists[@]}"; do
  count=$(grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$netlist" || true)
  copies=1
  if [ "$level" = top ] && [ "$netlist" != "${netlists[0]}" ]; then
    module=$(sed -nE 's/^\s*module\s+([A-Za-z0-9_]+).*/\1/p' "$netlist" | head -1)
    copies=$(grep -cE "^\s*$module\s" "${netlists[0]}" || true)
    [ "$copies" -gt 0 ] || fail "the top netlist places no $module"
  fi
  flops=$((flops + count * copies))
  [ "$count" -gt "$longest" ] && longest=$count
done
[ "$flops" -gt 0 ] || fail "no scan flop in ${netlists[*]}"
cycles=$((longest + 128))
echo "scan: $level has $flops scan flops in ${#netlists[@]} netlists"

# Write functional models of the kit cells from their Liberty
#
# The cells with own models are dropped, because the Liberty gives the
# clock gate no function and the others must match the RTL simulations.
mkdir -p "$build"
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* | head -1)
    [ -n "$file" ] || fail "no $group $vt Liberty in $nldm"
    liberty+=("$file")
  done
done
script="$build/cells.ys"
: > "$script"
for file in "${liberty[@]}"; do
  echo "read_liberty -ignore_miss_func -overwrite $file" >> "$script"
done
for model in "${models[@]:0:5}"; do
  echo "delete $model" >> "$script"
done
echo "write_verilog -noattr $build/cells.v" >> "$script"
echo "scan: writing cell models"
yosys -q -l "$build/cells.log" -s "$script" || fail "yosys stopped, see $build/cells.log"

# Build and run the testbench
echo "scan: building the testbench for $cycles cycles"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_tb -GCHAINS=$chains -GCYCLES=$cycles -Mdir "$build/obj" \
  "$build/cells.v" "${sources[@]}" "${netlists[@]}" \
  "$repo/scripts/scan/${level}_dut.sv" "$repo/scripts/scan/scan_tb.sv" \
  > "$build/verilator.log" 2>&1 || fail "verilator stopped, see $build/verilator.log"
# Let the PLL model report divider changes without stopping
#
# Shifting passes through the fabric registers that drive the PLL's
# divider while power_down is low, which the model reports as an error.
# The chains are judged by the data they shift, so those reports are
# counted and shown rather than ending the run.
"$build/obj/Vscan_tb" +verilator+error+limit+1000000 | tee "$build/run.log" || fail "the simulation stopped"
reports=$(grep -c "divider changed" "$build/run.log" || true)
echo "scan: $reports divider change reports from the PLL model during the shift"

# Check the chains against the flop count
grep -q "^scan: PASS" "$build/run.log" || fail "$level chains do not shift"
total=$(sed -nE 's/^scan: chain [0-9]+ length ([0-9]+) .*/\1/p' "$build/run.log" | paste -sd+ | bc)
[ "$total" -eq "$flops" ] || fail "$level chains hold $total flops of $flops"
echo "scan: PASS, $level $chains chains hold all $flops scan flops"
