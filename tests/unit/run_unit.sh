#!/usr/bin/env bash
# Unit benches of the bank, BIST port, result stream and wrappers

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit}")
jobs=2
seed=${SEED:-1}

# Models of the SRAM macro that design.json names, from make or else from the design file
models=${SRAM_MODELS:-$(python3 "$root/scripts/sram_views.py" --design "$root/design.json" models)}
read -ra sram_models <<< "$models"

cell_models=(
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

mkdir -p "$build"
failures=0
passes=0

# Build one bench with Verilator
build_bench() {
  local bench=$1
  shift
  echo "unit: building $bench"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$root/tests/unit/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1 || {
      echo "unit: $bench does not build, see $build/$bench.build.log"
      exit 1
    }
}

# Run a bench that must end with its PASS line
run_pass() {
  local bench=$1
  local log="$build/$bench.log"
  echo "unit: running $bench"
  if "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
      && tail -n 20 "$log" | grep -qx "$bench PASS"; then
    grep -E "checks, [0-9]+ errors" "$log" | sed 's/^/unit:   /'
    passes=$((passes + 1))
  else
    echo "unit: $bench FAILED, see $log"
    failures=$((failures + 1))
  fi
}

# Run a bench on a planted protocol fault that an assertion must catch
run_fault() {
  local bench=$1
  local fault=$2
  local pattern=$3
  local log="$build/$bench.$fault.log"
  echo "unit: running $bench on the fault $fault"
  if "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +violate="$fault" > "$log" 2>&1; then
    echo "unit: $bench missed the fault $fault, see $log"
    failures=$((failures + 1))
  elif grep -q "Assertion failed in .*$pattern" "$log"; then
    echo "unit:   caught: $(grep -m1 'Assertion failed' "$log")"
    passes=$((passes + 1))
  else
    echo "unit: $bench failed on $fault without the expected assertion, see $log"
    failures=$((failures + 1))
  fi
}

build_bench wrappers_tb "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" "${cell_models[@]}"
build_bench bank_tb "$root/rtl/bank.sv" "${sram_models[@]}"
build_bench bist_port_tb "$root/rtl/bist_port.sv" "$root/rtl/bank.sv" "${sram_models[@]}"
build_bench axis_out_tb "$root/rtl/axis_out.sv"
build_bench score_tb "$root/rtl/score.sv"
build_bench divider_tb "$root/rtl/divider.sv"

run_pass wrappers_tb
run_pass bank_tb
run_pass bist_port_tb
run_pass axis_out_tb
run_pass score_tb
run_pass divider_tb

run_fault bank_tb guard_before quiet_mode_change
run_fault bank_tb guard_after quiet_mode_change
run_fault bank_tb functional_in_bist functional_idle_in_bist
run_fault bank_tb bist_in_functional bist_idle_in_functional
run_fault axis_out_tb overflow push_into_free

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
