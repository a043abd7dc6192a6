#!/usr/bin/env bash
# Control unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD_DIR:-$ROOT/build/top_control}
TESTS=$ROOT/tests/control
mkdir -p "$BUILD"

declare -A SOURCES=(
  [tb_top_reset]="top_reset.sv top_clocks.sv cell_sync.sv cell_clock_mux.sv"
  [tb_config]="top_regs.sv top_cdc.sv top_reset.sv top_clocks.sv cell_sync.sv cell_clock_mux.sv"
  [tb_top_tap]="top_tap.sv cell_sync.sv"
  [tb_bist]="top_mbist.sv top_tap.sv top_reset.sv top_clocks.sv cell_sync.sv cell_clock_mux.sv sram_sp_256x128.sv macros/fakeram_256x128.sv"
)
ORDER="tb_top_reset tb_config tb_top_tap tb_bist"
FOUR_STATE="top_regs.sv top_cdc.sv top_tap.sv top_mbist.sv top_reset.sv top_clocks.sv cell_sync.sv cell_clock_mux.sv sram_sp_256x128.sv macros/fakeram_256x128.sv"

selected=${*:-"$ORDER tb_four_state"}
failures=0

# Build and run one Verilator test
run_verilator() {
  local name=$1
  local dir=$BUILD/$name
  local files=()
  for file in ${SOURCES[$name]}; do
    files+=("$RTL/$file")
  done
  mkdir -p "$dir"
  echo "[$name] building with Verilator"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
      -Mdir "$dir" --top-module "$name" "$TESTS/$name.sv" "${files[@]}" > "$dir/build.log" 2>&1; then
    echo "[$name] FAIL: build error, see $dir/build.log"
    return 1
  fi
  # Run each seed from a random initial state
  local failed=0
  for seed in ${SEEDS:-1 2 3}; do
    echo "[$name] running with seed $seed"
    "$dir/V$name" +verilator+seed+$seed +verilator+rand+reset+2 > "$dir/run_$seed.log" 2>&1
    local status=$?
    grep -E "^(tb_|ERROR|PASS|FAIL)" "$dir/run_$seed.log" | grep -v "bist_request at" | sed "s/^/[$name] /" | head -40
    if [ $status -ne 0 ] || ! grep -q "^PASS $name" "$dir/run_$seed.log"; then
      echo "[$name] FAIL with seed $seed"
      failed=1
    fi
  done
  if [ $failed -ne 0 ]; then
    return 1
  fi
  echo "[$name] passed"
}

# Build and run the four-state test with Icarus
run_icarus() {
  local name=tb_four_state
  local dir=$BUILD/$name
  local files=()
  for file in $FOUR_STATE; do
    files+=("$RTL/$file")
  done
  mkdir -p "$dir"
  echo "[$name] building with Icarus"
  if ! iverilog -g2012 -o "$dir/sim.vvp" -s "$name" "$TESTS/$name.sv" "${files[@]}" > "$dir/build.log" 2>&1; then
    echo "[$name] FAIL: build error, see $dir/build.log"
    cat "$dir/build.log" | head -20
    return 1
  fi
  echo "[$name] running"
  vvp -n "$dir/sim.vvp" > "$dir/run.log" 2>&1
  local status=$?
  grep -E "^(tb_|ERROR|PASS|FAIL)" "$dir/run.log" | sed "s/^/[$name] /" | head -40
  if [ $status -ne 0 ] || ! grep -q "^PASS $name" "$dir/run.log"; then
    echo "[$name] FAIL"
    return 1
  fi
  echo "[$name] passed"
}

for name in $selected; do
  if [ "$name" = tb_four_state ]; then
    run_icarus || failures=$((failures + 1))
  else
    run_verilator "$name" || failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "run_tests: $failures test(s) failed"
  exit 1
fi
echo "run_tests: all passed"
