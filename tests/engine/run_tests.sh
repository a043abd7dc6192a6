#!/usr/bin/env bash
# Engine datapath and partition tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine_datapath}
lanes_list=${LANES_LIST:-"4 3 5 6"}
cd "$root"
mkdir -p "$build"

datapath_rtl="rtl/fme_pkg.sv rtl/cell_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/engine_coef.sv rtl/engine_window.sv rtl/engine_fetch.sv rtl/engine_rotate.sv
  rtl/engine_hfilt.sv rtl/engine_rowbuf.sv rtl/engine_vfilt.sv rtl/engine_satd.sv
  rtl/sram_1r1w_128x64.sv rtl/macros/fakeregfile_128x64.sv"
engine_rtl="rtl/fme_pkg.sv rtl/cell_clock_gate.sv rtl/cell_sync.sv rtl/sram_1r1w_128x64.sv rtl/sram_sp_128x64.sv
  rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv
  $(ls rtl/engine_*.sv) rtl/fme_engine.sv"
verilator_flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert"

failed=0

# Build one testbench, or record the failure
build_bench() {
  local bench=$1 lanes=$2 files=$3
  echo "run_tests: building $bench with LANES=$lanes"
  if ! verilator $verilator_flags -GLANES="$lanes" --top-module "$bench" -Mdir "$build/obj_${bench}_$lanes" \
      $files "tests/engine/$bench.sv" > "$build/build_${bench}_$lanes.log" 2>&1; then
    echo "run_tests: FAIL building $bench, see $build/build_${bench}_$lanes.log"
    failed=1
    return 1
  fi
}

# Run one testbench and require its verdict
run_bench() {
  local bench=$1 lanes=$2 cases=$3 verdict=$4 log=$5
  shift 5
  echo "run_tests: running $bench with LANES=$lanes on $(basename "$cases"), expecting $verdict"
  "$build/obj_${bench}_$lanes/V$bench" +cases="$cases" "$@" > "$log" 2>&1 || true
  grep -E "^$bench: (ERROR|PASS|FAIL|worst|scale)|Assertion failed" "$log" | head -12 || true
  if ! grep -q "^$bench: $verdict" "$log"; then
    echo "run_tests: FAIL, $bench did not report $verdict, see $log"
    failed=1
  fi
}

# Run one testbench on a bad input and require that the named check stops it
run_check() {
  local bench=$1 lanes=$2 cases=$3 check=$4 log=$5
  echo "run_tests: running $bench with LANES=$lanes on $(basename "$cases"), expecting $check to fire"
  "$build/obj_${bench}_$lanes/V$bench" +cases="$cases" +groups=0 > "$log" 2>&1 || true
  grep -E "Assertion failed|^$bench: (PASS|FAIL)" "$log" | head -4 || true
  if ! grep -q "Assertion failed in $bench\.dut\.$check" "$log"; then
    echo "run_tests: FAIL, $check did not fire, see $log"
    failed=1
  fi
}

echo "run_tests: generating cases with the reference model"
python3 tests/engine/gen_datapath.py "$build/cases" --seed 1 --count 96
python3 tests/engine/gen_engine.py "$build/engine_cases" --seed 2 --blocks 8

# Far frame edges, per-axis scales with changes of scale, and result stalls,
# which the engine's timing and window checks must all pass
timing_sets="edges mixes stalls"
python3 tests/engine/gen_engine.py "$build/edges_cases" --set edges --seed 3 --blocks 24
python3 tests/engine/gen_engine.py "$build/mixes_cases" --set mixes --seed 3 --blocks 250
python3 tests/engine/gen_engine.py "$build/stalls_cases" --set stalls --seed 3 --blocks 64

# Corrupt one expected cost and one expected result, which the benches must reject
mkdir -p "$build/bad_cases" "$build/bad_engine_cases"
cp "$build/cases/"*.hex "$build/bad_cases/"
cp "$build/engine_cases/"*.hex "$build/bad_engine_cases/"
python3 - "$build" <<'EOF'
import pathlib
import sys

build = pathlib.Path(sys.argv[1])
path = build / "bad_cases" / "candidates.hex"
lines = path.read_text().split()
lines[5] = f"{int(lines[5], 16) ^ 1:032x}"
path.write_text("\n".join(lines) + "\n")
path = build / "bad_engine_cases" / "blocks.hex"
lines = path.read_text().split()
lines[3] = f"{int(lines[3], 16) ^ (1 << 148):056x}"
path.write_text("\n".join(lines) + "\n")
print("run_tests: corrupted candidate 5 and block 3 in the bad cases")
EOF

# Move the window of edge block 1 right by one word and that of block 2 down
# by four rows, so that the starts leave their windows
for axis in x y; do
  mkdir -p "$build/bad_${axis}_cases"
  cp "$build/edges_cases/"*.hex "$build/bad_${axis}_cases/"
done
python3 - "$build" <<'EOF'
import pathlib
import sys

build = pathlib.Path(sys.argv[1])
for axis, block, shift, step in (("x", 1, 14, 8), ("y", 2, 0, 4)):
    path = build / f"bad_{axis}_cases" / "blocks.hex"
    lines = path.read_text().split()
    word = int(lines[block], 16)
    origin = ((word >> shift) + step) & 0x3FFF
    word = (word & ~(0x3FFF << shift)) | (origin << shift)
    lines[block] = f"{word:056x}"
    path.write_text("\n".join(lines) + "\n")
print("run_tests: moved the windows of edge blocks 1 and 2 in the bad window cases")
EOF

for lanes in $lanes_list; do
  if build_bench tb_datapath "$lanes" "$datapath_rtl"; then
    run_bench tb_datapath "$lanes" "$build/cases" PASS "$build/run_datapath_$lanes.log"
  fi
  if build_bench tb_engine "$lanes" "$engine_rtl"; then
    run_bench tb_engine "$lanes" "$build/engine_cases" PASS "$build/run_engine_$lanes.log"
    for set in $timing_sets; do
      run_bench tb_engine "$lanes" "$build/${set}_cases" PASS "$build/run_${set}_$lanes.log" +groups=0
    done
  fi
done

lanes=$(echo $lanes_list | cut -d' ' -f1)
run_bench tb_datapath "$lanes" "$build/bad_cases" FAIL "$build/run_datapath_bad.log"
run_bench tb_engine "$lanes" "$build/bad_engine_cases" FAIL "$build/run_engine_bad.log"
run_check tb_engine "$lanes" "$build/bad_x_cases" u_fetch.start_x_in_window "$build/run_bad_x.log"
run_check tb_engine "$lanes" "$build/bad_y_cases" u_fetch.start_y_in_window "$build/run_bad_y.log"

if [ "$failed" -ne 0 ]; then
  echo "run_tests: FAIL"
  exit 1
fi
echo "run_tests: PASS"
