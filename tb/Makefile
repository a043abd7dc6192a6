# fme_top testbench with Verilator
#
#   make -C tb            build the bench and run every test
#   make -C tb run TEST=axi
#   make -C tb cases      regenerate tests/cases from the reference model

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
BENCH := $(BUILD)/obj/fme_tb
PERIOD_NS ?= 0.888
JOBS ?= 2
SEED ?= 1
# Start from zeros, as the sign-off bench does. A random start
# (RAND_RESET=2), as gatesim uses, passes as well, because the RTL's checks
# wait until a reset has acted.
RAND_RESET ?= 0

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/fme_top.json'))['files']))")
MODELS := rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x128.sv \
          tb/cells/ICGx1_ASAP7_75t_R.sv
TB := tb/fme_tb_axi_memory.sv tb/fme_tb.sv

# One entry per run, as the sign-off configuration lists them, then
# flush_race, where a flush request crosses in the first cycles after an
# adoption and must still clear STATUS bit 1
STUCK_MACRO ?= u_engine2.*window.g_bank[5]
STUCK_BIT ?= 24
TESTS := workload scales edges axi results regs reset_each reset_all bist bist_fault tap flush_race
PLUSARGS_bist_fault := '+stuck_macro=$(STUCK_MACRO)' +expect_fail_bit=$(STUCK_BIT)

.PHONY: all build run cases clean
all: build
	@cd $(ROOT) && failed=0; \
	for test in $(TESTS); do \
	  $(MAKE) -s --no-print-directory -f tb/Makefile run TEST=$$test > /dev/null; \
	  log=$(BUILD)/$$test.log; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep -q 'BENCH FAIL\|%Error' $$log && verdict=FAIL; \
	  [ "$$verdict" = "BENCH PASS" ] && verdict=PASS || { verdict=FAIL; failed=1; }; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-12s %-5s %6s s   %s\n' $$test $$verdict "$${seconds:-?}" "$$(grep -m 1 'ERROR\|%Error' $$log)"; \
	done; \
	exit $$failed

build: $(BENCH)

$(BENCH): $(addprefix $(ROOT)/,$(RTL) $(MODELS) $(TB))
	cd $(ROOT) && verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fme_tb -Mdir $(BUILD)/obj -o fme_tb $(RTL) $(MODELS) $(TB)

run: $(BENCH)
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(BENCH) +verilator+seed+$(SEED) +verilator+rand+reset+$(RAND_RESET) +test=$(TEST) $(PLUSARGS_$(TEST)) +period_ns=$(PERIOD_NS) 2>&1 | tee $(BUILD)/$(TEST).log

cases:
	cd $(ROOT) && python3 tests/gen_cases.py

clean:
	rm -rf $(BUILD)/obj
