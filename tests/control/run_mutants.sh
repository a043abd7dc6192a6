#!/usr/bin/env bash
# Mutant runs: each edit must make its test fail
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/top_control/mutants
TESTS=$ROOT/tests/control
mkdir -p "$BUILD"

survivors=0
errors=0

# Copy the RTL, apply one edit and run one test
run_mutant() {
  local name=$1
  local test=$2
  local file=$3
  local old=$4
  local new=$5
  local dir=$BUILD/$name
  if [ -n "${MUTANTS:-}" ] && [[ " $MUTANTS " != *" $name "* ]]; then
    return
  fi
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$ROOT/rtl" "$dir/rtl"
  if ! python3 - "$dir/rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "[$name] ERROR: edit does not apply exactly once to $file"
    errors=$((errors + 1))
    return
  fi
  echo "[$name] running $test on the edited $file"
  if RTL_DIR=$dir/rtl BUILD_DIR=$dir/build "$TESTS/run_tests.sh" "$test" > "$dir/run.log" 2>&1; then
    echo "[$name] SURVIVED: $test still passes"
    survivors=$((survivors + 1))
  elif grep -q "FAIL: build error" "$dir/run.log"; then
    echo "[$name] ERROR: the edited design does not build"
    errors=$((errors + 1))
  else
    echo "[$name] killed: $(grep -m1 -E 'ERROR|FAIL' "$dir/run.log")"
  fi
}

run_mutant trst_gate tb_bist top_mbist.sv \
  "if (!rst_n || !trst_n_core) begin" \
  "if (!rst_n) begin"

run_mutant tap_settle tb_bist top_mbist.sv \
  "assign request_event = tap_settle == 2'd0 && request_sync != request_history;" \
  "assign request_event = rst_n && request_sync != request_history;"

run_mutant cancel_adoption tb_config top_cdc.sv \
  "      if (!link_ready) begin
        staged_valid <= 1'b0;" \
  "      if (1'b0) begin
        staged_valid <= 1'b0;"

run_mutant link_settle tb_config top_cdc.sv \
  "assign link_ready = link_settle == 2'd0;" \
  "assign link_ready = 1'b1;"

run_mutant status_gap tb_config top_cdc.sv \
  "assign status_flushing = flush_pending || core_flushing_reg;" \
  "assign status_flushing = core_flushing_reg;"

run_mutant core_reset_history tb_config top_cdc.sv \
  "    if (!link_ready) begin
      flush_seen <= flush_toggle_core;" \
  "    if (!link_ready || !rst_n) begin
      flush_seen <= 1'b0;"

run_mutant write_hold tb_config top_regs.sv \
  "assign write_held = reg_write && reference_hit && flush_pending;" \
  "assign write_held = 1'b0;"

run_mutant ack_mask tb_config top_regs.sv \
  "assign reg_ack = ack_pending && rst_n;" \
  "assign reg_ack = ack_pending;"

run_mutant core_view_source tb_top_reset top_reset.sv \
  "      .data_in(reg_rst_n),
      .data_out(reg_reset_core_level)" \
  "      .data_in(reg_reset_level),
      .data_out(reg_reset_core_level)"

run_mutant idcode tb_top_tap top_tap.sv \
  "32'h0BF2_E001" \
  "32'h0BF2_E003"

run_mutant tms_clears_toggle tb_top_tap top_tap.sv \
  "    if (!rst_n) begin
      bist_request_toggle <= 1'b0;" \
  "    if (!rst_n || state == TEST_LOGIC_RESET) begin
      bist_request_toggle <= 1'b0;"

run_mutant bypass_length tb_top_tap top_tap.sv \
  "      default: begin
        data_msb = 6'd0;" \
  "      default: begin
        data_msb = 6'd1;"

run_mutant march_compare tb_bist top_mbist.sv \
  "      cache_fail <= cache_fail | bank_mismatch;" \
  "      cache_fail <= cache_fail;"

run_mutant engine_low_seen tb_bist top_mbist.sv \
  "if (engine_low_seen[engine] && engine_bist_done[engine]) begin" \
  "if (engine_bist_done[engine]) begin"

run_mutant engine_timeout tb_bist top_mbist.sv \
  "assign test_timeout = test_cycles == 16'hFFFF;" \
  "assign test_timeout = 1'b0;"

run_mutant cfg_valid_reset tb_four_state top_cdc.sv \
  "      cfg_valid <= 1'b0;
      cfg_base <= '0;" \
  "      cfg_base <= '0;"

if [ $errors -ne 0 ] || [ $survivors -ne 0 ]; then
  echo "run_mutants: $survivors survived, $errors could not run"
  exit 1
fi
echo "run_mutants: every mutant was killed"
