#!/usr/bin/env bash
# Engine control unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine_control}
tests=$root/tests/engine_control
cd "$root"
mkdir -p "$build"

cells="rtl/cell_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
control_rtl="rtl/fme_pkg.sv rtl/engine_pos.sv rtl/engine_ctrl.sv rtl/engine_source.sv rtl/engine_mbist.sv
             rtl/sram_sp_128x64.sv rtl/macros/fakeram7_128x64.sv $cells"
failed=0

fail() {
  echo "run_tests: FAIL $1"
  failed=1
}

# Build one testbench: name, top module, then sources and options
build() {
  local name=$1
  local top=$2
  shift 2
  echo "run_tests: building $name"
  verilator --binary -j 2 --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$build/obj_$name" \
    "$@" > "$build/build_$name.log" 2>&1 || { fail "build of $name, see $build/build_$name.log"; return 1; }
}

binary() {
  ls "$build/obj_$1"/V*_tb | head -1
}

# Run a binary that must pass: name, then plusargs
expect_pass() {
  local name=$1
  shift
  local log="$build/run_$name$(echo "$*" | tr -c 'a-z0-9=\n' '_' | tr -d '\n').log"
  echo "run_tests: running $name $*"
  "$(binary "$name")" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^engine_|FAIL" "$log" | grep -v "cycle [0-9]*0000," | head -12
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$log"; then
    fail "$name $*"
  fi
}

# Run a binary on a bad input, which must be reported as a failure
expect_fail() {
  local name=$1
  shift
  local log="$build/run_${name}_bad$(echo "$*" | tr -c 'a-z0-9=\n' '_' | tr -d '\n').log"
  echo "run_tests: running $name $* (must fail)"
  "$(binary "$name")" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] || grep -q "^PASS" "$log"; then
    fail "$name $* passed on a bad input"
  else
    echo "run_tests: $name failed as it should: $(grep -m1 -E "FAIL|Assertion failed" "$log")"
  fi
}

# Lint every module with all warnings
for module in engine_pos engine_ctrl engine_source engine_mbist; do
  echo "run_tests: lint $module"
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$module" $control_rtl > "$build/lint_$module.log" 2>&1; then
    cat "$build/lint_$module.log"
    fail "lint of $module"
  fi
done

# Check the position table against scaled_start
if build engine_pos engine_pos_tb rtl/fme_pkg.sv rtl/engine_pos.sv $cells "$tests/engine_pos_tb.sv"; then
  expect_pass engine_pos +blocks=4000
  expect_fail engine_pos +blocks=50 +corrupt_scale
fi

# Run the descent against the stand-in datapath
if build engine_ctrl engine_ctrl_tb $control_rtl "$tests/engine_ctrl_tb.sv"; then
  expect_pass engine_ctrl +blocks=300
  expect_pass engine_ctrl +blocks=300 +span=3
  expect_pass engine_ctrl +blocks=300 +span=2 +fetch=32
  expect_pass engine_ctrl +blocks=300 +span=5 +fetch_random
  expect_pass engine_ctrl +blocks=200 +span=3 +ready=30
  expect_pass engine_ctrl +blocks=100 +span=2 +stall=5000
  expect_pass engine_ctrl +blocks=100 +fetch=5 +ready=50
  expect_fail engine_ctrl +blocks=100 +span=3 +tie_to_last
  expect_fail engine_ctrl +blocks=50 +cost_order
fi

# Run March C- with no fault, then with one stuck bit in a bank and in the source memory
mbist_rtl="rtl/fme_pkg.sv rtl/engine_mbist.sv rtl/engine_source.sv rtl/sram_sp_128x64.sv rtl/sram_1r1w_128x64.sv
           rtl/macros/fakeregfile_128x64.sv $cells $tests/faulty_bank_128x64.sv $tests/engine_mbist_tb.sv"
if build engine_mbist engine_mbist_tb $mbist_rtl rtl/macros/fakeram7_128x64.sv; then
  expect_pass engine_mbist
fi
if build engine_mbist_bank3 engine_mbist_tb -GFAULT_BANK=3 $mbist_rtl rtl/macros/fakeram7_128x64.sv; then
  expect_pass engine_mbist_bank3
  expect_fail engine_mbist_bank3 +corrupt_expectation
fi
if build engine_mbist_bank7 engine_mbist_tb -GFAULT_BANK=7 -GSTUCK_ADDRESS=127 -GSTUCK_BIT=63 -GSTUCK_VALUE=1 \
  $mbist_rtl rtl/macros/fakeram7_128x64.sv; then
  expect_pass engine_mbist_bank7
fi
if build engine_mbist_source engine_mbist_tb -GSOURCE_FAULT=1 $mbist_rtl "$tests/faulty_source/fakeram7_128x64.sv"; then
  expect_pass engine_mbist_source
fi

# Repeat short runs in four-state simulation
icarus() {
  local name=$1
  local top=$2
  shift 2
  echo "run_tests: building $name in Icarus"
  iverilog -g2012 -o "$build/$name.vvp" -s "$top" "$@" > "$build/build_$name.log" 2>&1 \
    || { fail "Icarus build of $name, see $build/build_$name.log"; return 1; }
}

icarus_run() {
  local name=$1
  shift
  echo "run_tests: running $name $* in Icarus"
  vvp -n "$build/$name.vvp" "$@" > "$build/run_$name.log" 2>&1
  grep -E "^engine_|FAIL" "$build/run_$name.log" | head -8
  grep -q "^PASS" "$build/run_$name.log" || fail "$name in Icarus"
}

if icarus icarus_pos engine_pos_tb rtl/fme_pkg.sv rtl/engine_pos.sv $cells "$tests/engine_pos_tb.sv"; then
  icarus_run icarus_pos +blocks=300
fi
if icarus icarus_ctrl engine_ctrl_tb $control_rtl "$tests/engine_ctrl_tb.sv"; then
  icarus_run icarus_ctrl +blocks=40 +span=3 +ready=50
fi
# Drop the reset of cand_ready in a copy, which the four-state check must catch
sed "s/      cand_ready <= 1'b0;/      cand_ready <= cand_ready;/" rtl/engine_ctrl.sv > "$build/engine_ctrl_no_reset.sv"
if icarus icarus_no_reset engine_ctrl_tb rtl/fme_pkg.sv rtl/engine_pos.sv "$build/engine_ctrl_no_reset.sv" rtl/engine_source.sv \
  rtl/sram_sp_128x64.sv rtl/macros/fakeram7_128x64.sv $cells "$tests/engine_ctrl_tb.sv"; then
  echo "run_tests: running icarus_no_reset in Icarus (must fail)"
  vvp -n "$build/icarus_no_reset.vvp" +blocks=3 > "$build/run_icarus_no_reset.log" 2>&1
  if grep -q "control output unknown after reset" "$build/run_icarus_no_reset.log"; then
    echo "run_tests: icarus_no_reset failed as it should: $(grep -m1 FAIL "$build/run_icarus_no_reset.log")"
  else
    fail "icarus_no_reset passed without a reset on cand_ready"
  fi
fi
if icarus icarus_mbist engine_mbist_tb -P engine_mbist_tb.FAULT_BANK=5 $mbist_rtl rtl/macros/fakeram7_128x64.sv; then
  icarus_run icarus_mbist
fi

# Synthesize each module with the source macro as a black box
cat > "$build/fakeram7_blackbox.sv" << 'EOF'
(* blackbox *)
module fakeram7_128x64 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [6:0]   addr_in,
    input  logic [63:0]  wd_in,
    output logic [63:0]  rd_out
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
endmodule
EOF
for module in engine_ctrl engine_source engine_mbist; do
  echo "run_tests: yosys synth $module"
  if yosys -q -l "$build/yosys_$module.log" -p "read_slang rtl/fme_pkg.sv rtl/engine_pos.sv rtl/engine_ctrl.sv \
      rtl/engine_source.sv rtl/engine_mbist.sv rtl/sram_sp_128x64.sv rtl/cell_clock_gate.sv \
      $build/fakeram7_blackbox.sv --top $module; \
      hierarchy -top $module; synth -top $module; stat" > /dev/null 2>&1; then
    grep -m1 -E "^ +[0-9]+ cells" "$build/yosys_$module.log" | sed "s/^ */run_tests: $module /"
  else
    fail "yosys synth of $module, see $build/yosys_$module.log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "run_tests: FAIL"
  exit 1
fi
echo "run_tests: PASS"
