# Gate-level simulations of the final netlists

GATE_DIR := tests/gate
GATE_BUILD := $(BUILD)/gate
GATE_WORK ?= $(GATE_BUILD)/main

ENGINE_NETLIST ?= $(BUILD)/fme_engine/final.v
TOP_NETLIST ?= $(BUILD)/fme_top/final.v
# Prerequisites name the netlists by their absolute paths, so that make
# compares their dates but never starts the flow that writes them: a gate
# run on netlists older than the engine's views began to rebuild the top
# (run 038). A missing netlist stops the run.
GATE_ENGINE_FILE = $(abspath $(ENGINE_NETLIST))
GATE_TOP_FILE = $(abspath $(TOP_NETLIST))
ENGINE_SCAN_CHAINS ?= $(BUILD)/fme_engine/scan_chains.txt
TOP_SCAN_CHAINS ?= $(BUILD)/fme_top/scan_chains.txt
SCAN_DEF_DIR ?= handoff
ENGINE_SCAN_DEF ?= $(SCAN_DEF_DIR)/fme_engine.scan.txt
TOP_SCAN_DEF ?= $(SCAN_DEF_DIR)/fme_top.scan.txt
UNIT_SCAN_DEF ?= $(SCAN_DEF_DIR)/fme_unit.scan.txt

GATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MACROS := $(sort $(wildcard rtl/macros/*.sv))
GATE_VERILATOR ?= verilator
GATE_IVERILOG ?= iverilog
GATE_VVP ?= vvp
GATE_SEED ?= 1

# One thread for each build, so that make -j2 keeps two threads busy. The
# runs take seconds, so the C++ is compiled without optimization, which
# saves several minutes a build.
GATE_VFLAGS := --binary --timing -j 1 --timescale 1ps/1ps --x-initial unique -CFLAGS -O0 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
GATE_SOURCES = rtl/fme_pkg.sv $(GATE_WORK)/cells.v $(GATE_DIR)/cells_sequential.v $(GATE_MACROS) \
	$(GATE_ENGINE_FILE) $(GATE_TOP_FILE)
GATE_NETLIST_ARGS = --engine $(ENGINE_NETLIST) --top $(TOP_NETLIST) --kit $(GATE_KIT) --macros rtl/macros

.PHONY: gate gate-scan gate-reset gate-bist gate-selftest gate-cells-selftest gate-scan-selftest \
	gate-reset-selftest gate-bist-selftest

gate: gate-scan gate-reset gate-bist
gate-selftest: gate-cells-selftest gate-scan-selftest gate-reset-selftest gate-bist-selftest

# Print the wall time of a step and keep its exit status
define gate_timed
(start=$$(date +%s); $(1); status=$$?; \
echo "gate: $(2) took $$(( $$(date +%s) - start )) s"; exit $$status)
endef

# Cell models for the cells that the netlists use
$(GATE_WORK)/cells.v: $(GATE_DIR)/make_cells.py $(GATE_DIR)/netlist.py $(GATE_ENGINE_FILE) $(GATE_TOP_FILE)
	@mkdir -p $(@D)
	$(PYTHON) $(GATE_DIR)/make_cells.py --kit $(GATE_KIT) --out $@ $(ENGINE_NETLIST) $(TOP_NETLIST)

# Compare each generated model with the kit's, for every input with unknowns
$(GATE_WORK)/cells.ok: $(GATE_WORK)/cells.v $(GATE_DIR)/check_cells.py
	$(PYTHON) $(GATE_DIR)/check_cells.py --kit $(GATE_KIT) --cells $< --work $(GATE_WORK)/cells \
		--iverilog $(GATE_IVERILOG) --vvp $(GATE_VVP)
	@touch $@

# Verilator models of the flat unit
define gate_verilator
$(GATE_WORK)/$(1)/$(1)_sim: $(GATE_SOURCES) $(GATE_WORK)/cells.ok $(GATE_DIR)/$(1)_tb.sv
	@mkdir -p $$(@D)
	@echo "gate: building $(1)_tb with Verilator, see $$(@D)/build.log"
	@$$(call gate_timed,$(GATE_VERILATOR) $$(GATE_VFLAGS) --top-module $(1)_tb -Mdir $$(@D) -o $(1)_sim \
		$(GATE_SOURCES) $(GATE_DIR)/$(1)_tb.sv > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1),$(1)_tb build)
endef
$(eval $(call gate_verilator,scan))
$(eval $(call gate_verilator,bist))

# Icarus model of the flat unit, four-state, with its high-fanout nets split
$(GATE_WORK)/reset/engine.v: $(GATE_ENGINE_FILE) $(GATE_DIR)/split_fanout.py
	@mkdir -p $(@D)
	$(PYTHON) $(GATE_DIR)/split_fanout.py $< $@

$(GATE_WORK)/reset/top.v: $(GATE_TOP_FILE) $(GATE_DIR)/split_fanout.py
	@mkdir -p $(@D)
	$(PYTHON) $(GATE_DIR)/split_fanout.py $< $@

GATE_RESET_SOURCES = rtl/fme_pkg.sv $(GATE_WORK)/cells.v $(GATE_DIR)/cells_sequential.v $(GATE_MACROS) \
	$(GATE_WORK)/reset/engine.v $(GATE_WORK)/reset/top.v

$(GATE_WORK)/reset/reset.vvp: $(GATE_RESET_SOURCES) $(GATE_WORK)/cells.ok $(GATE_DIR)/reset_tb.sv
	@echo "gate: compiling reset_tb with Icarus, see $(@D)/build.log"
	@$(call gate_timed,$(GATE_IVERILOG) -g2012 -s reset_tb -o $@ $(GATE_RESET_SOURCES) $(GATE_DIR)/reset_tb.sv \
		> $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1),reset_tb compile)

# Chain definitions of the engine, the top and the flat unit, traced from
# the final netlists and handed to test
.PHONY: scan-handoff
scan-handoff:
	@echo "scan-handoff: chain definitions of $(ENGINE_NETLIST) and $(TOP_NETLIST) into $(SCAN_DEF_DIR)"
	@$(call gate_timed,$(PYTHON) $(GATE_DIR)/scan_defs.py $(GATE_NETLIST_ARGS) --out-dir $(SCAN_DEF_DIR) \
		--engine-chains $(ENGINE_SCAN_CHAINS) --top-chains $(TOP_SCAN_CHAINS),chain definitions)

# Expected shift of every chain and element, from the unit's definitions
$(GATE_WORK)/scan/scan_probes.svh $(GATE_WORK)/scan/scan_expect.txt &: $(UNIT_SCAN_DEF) $(GATE_DIR)/scan_plan.py \
		$(GATE_DIR)/scan_trace.py
	@mkdir -p $(@D)
	$(PYTHON) $(GATE_DIR)/scan_plan.py expect --definitions $(UNIT_SCAN_DEF) \
		--plan $(GATE_WORK)/scan/scan_expect.txt --probes $(GATE_WORK)/scan/scan_probes.svh

$(GATE_WORK)/scan/scan_sim: $(GATE_WORK)/scan/scan_probes.svh
$(GATE_WORK)/scan/scan_sim: GATE_VFLAGS += +incdir+$(GATE_WORK)/scan

# Hold every chain in the netlists to its definition, then shift through
# all of them with the resets high and again with them low
gate-scan: $(GATE_WORK)/scan/scan_sim $(GATE_WORK)/scan/scan_expect.txt
	@echo "gate-scan: holding the chains of $(ENGINE_NETLIST) and $(TOP_NETLIST) to $(UNIT_SCAN_DEF)"
	@$(call gate_timed,$(PYTHON) $(GATE_DIR)/scan_plan.py check --definitions $(UNIT_SCAN_DEF) $(GATE_NETLIST_ARGS) \
		| tee $(GATE_WORK)/scan_plan.log,chain trace); trace=$$?; \
	$(call gate_timed,$< +plan=$(GATE_WORK)/scan/scan_expect.txt +verilator+seed+$(GATE_SEED) +verilator+rand+reset+2 \
		| tee $(GATE_WORK)/scan.log,scan shift); shift=$$?; \
	$(call gate_timed,$< +plan=$(GATE_WORK)/scan/scan_expect.txt +verilator+seed+$(GATE_SEED) +verilator+rand+reset+2 \
		+resets_low | tee $(GATE_WORK)/scan_resets_low.log,scan shift with the resets low); low=$$?; \
	if [ $$trace -ne 0 ] || [ $$shift -ne 0 ] || [ $$low -ne 0 ]; then \
		echo "gate-scan: FAIL (trace $$trace, shift $$shift, shift with the resets low $$low)"; exit 1; fi; \
	echo "gate-scan: PASS"

gate-reset: $(GATE_WORK)/reset/reset.vvp
	@echo "gate-reset: four-state reset of the flat unit"
	@$(call gate_timed,$(GATE_VVP) -n $< | tee $(GATE_WORK)/reset.log,reset simulation)
	@grep -q '^reset_tb: PASS' $(GATE_WORK)/reset.log

# Memory BIST: the sequence file, the netlist probes and the runs. The
# sequence, the limits and the bit map reach the testbench only through
# the data file that bist_sequence.py writes from the sequence file.
GATE_BIST_SEQUENCE := $(GATE_DIR)/bist_sequence.json
GATE_BIST_TOOL := $(PYTHON) $(GATE_DIR)/bist_sequence.py --sequence $(GATE_BIST_SEQUENCE)
GATE_BIST_DOC := doc/generated/bist_sequence.rst
GATE_BIST_NETLIST_ARGS = --engine $(ENGINE_NETLIST) --top $(TOP_NETLIST) --kit $(GATE_KIT) --macros rtl/macros
GATE_BIST_DATA = +sequence=$(GATE_WORK)/bist/sequence.txt
GATE_BIST_WINDOW := u_engine2.u_window.g_bank[3].u_bank.u_macro
GATE_BIST_SOURCE := u_engine1.u_source.u_memory.u_macro
GATE_BIST_CACHE := u_cache.g_bank[2].u_bank.u_macro

.PHONY: gate-bist-rtl gate-bist-doc gate-bist-doc-update gate-bist-map-update

$(GATE_WORK)/bist/sequence.txt: $(GATE_BIST_SEQUENCE) $(GATE_DIR)/bist_sequence.py
	@mkdir -p $(@D)
	$(GATE_BIST_TOOL) data --out $@

$(GATE_WORK)/bist/bist_probes.svh: $(GATE_TOP_FILE) $(GATE_DIR)/bist_sequence.py $(GATE_DIR)/netlist.py
	@mkdir -p $(@D)
	$(GATE_BIST_TOOL) probes --top $(TOP_NETLIST) --out $@

$(GATE_WORK)/bist/bist_sim: $(GATE_WORK)/bist/bist_probes.svh
$(GATE_WORK)/bist/bist_sim: GATE_VFLAGS += +incdir+$(GATE_WORK)/bist

# Run one simulation (name, model, plusargs) into bist_NAME.log and add
# the name to failed unless it passes
define gate_bist_run
start=$$(date +%s); \
$(2) +verilator+seed+$(GATE_SEED) +verilator+rand+reset+2 $(3) $(GATE_BIST_ARGS) > $(GATE_WORK)/bist_$(1).log 2>&1; \
status=$$?; grep -E '^bist_tb: (ERROR|.*: test start|FAIL|PASS)' $(GATE_WORK)/bist_$(1).log | sed 's/^/  /'; \
echo "gate-bist: $(1) exit $$status in $$(( $$(date +%s) - start )) s, see $(GATE_WORK)/bist_$(1).log"; \
if [ $$status -ne 0 ] || ! grep -q '^bist_tb: PASS' $(GATE_WORK)/bist_$(1).log; then failed="$$failed $(1)"; fi;
endef

# Check the document tables and the bit map, then run the sequence: a
# clean run, a stuck bit in one macro of each kind, and TAP resets
gate-bist: $(GATE_WORK)/bist/bist_sim $(GATE_WORK)/bist/sequence.txt
	@echo "gate-bist: memory BIST of $(ENGINE_NETLIST) and $(TOP_NETLIST) through the TAP"
	@failed=""; \
	$(GATE_BIST_TOOL) rst --check $(GATE_BIST_DOC) || failed="$$failed doc"; \
	$(call gate_timed,$(GATE_BIST_TOOL) map $(GATE_BIST_NETLIST_ARGS) > $(GATE_WORK)/bist_map.log 2>&1,bit map trace) \
		|| failed="$$failed map"; grep -E 'ERROR|PASS|FAIL|differs| is ' $(GATE_WORK)/bist_map.log; \
	$(call gate_bist_run,run,$<,$(GATE_BIST_DATA) +scenario=run) \
	$(call gate_bist_run,stuck_window,$<,$(GATE_BIST_DATA) '+stuck_macro=$(GATE_BIST_WINDOW)' '+expect_macro=$(GATE_BIST_WINDOW)') \
	$(call gate_bist_run,stuck_source,$<,$(GATE_BIST_DATA) '+stuck_macro=$(GATE_BIST_SOURCE)' '+expect_macro=$(GATE_BIST_SOURCE)') \
	$(call gate_bist_run,stuck_cache,$<,$(GATE_BIST_DATA) '+stuck_macro=$(GATE_BIST_CACHE)' '+expect_macro=$(GATE_BIST_CACHE)') \
	$(call gate_bist_run,trst,$<,$(GATE_BIST_DATA) +scenario=trst) \
	$(call gate_bist_run,tlr,$<,$(GATE_BIST_DATA) +scenario=tlr) \
	if [ -n "$$failed" ]; then echo "gate-bist: FAIL ($${failed# })"; exit 1; fi; \
	echo "gate-bist: PASS"

# The same testbench on the RTL, for the RTL cycle counts
GATE_BIST_RTL = $(TOP_RTL) $(GATE_MACROS) tb/cells/ICGx1_ASAP7_75t_R.sv

$(GATE_WORK)/bist_rtl/bist_probes.svh: $(GATE_DIR)/bist_sequence.py
	@mkdir -p $(@D)
	$(GATE_BIST_TOOL) probes --out $@

$(GATE_WORK)/bist_rtl/bist_sim: $(GATE_BIST_RTL) $(GATE_DIR)/bist_tb.sv $(GATE_WORK)/bist_rtl/bist_probes.svh
	@echo "gate: building bist_tb on the RTL with Verilator, see $(@D)/build.log"
	@$(call gate_timed,$(GATE_VERILATOR) $(GATE_VFLAGS) +incdir+$(@D) --top-module bist_tb -Mdir $(@D) -o bist_sim \
		$(GATE_BIST_RTL) $(GATE_DIR)/bist_tb.sv > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1),bist_tb RTL build)

gate-bist-rtl: $(GATE_WORK)/bist_rtl/bist_sim $(GATE_WORK)/bist/sequence.txt
	@echo "gate-bist-rtl: memory BIST of the RTL through the TAP"
	@failed=""; \
	$(call gate_bist_run,rtl_run,$<,$(GATE_BIST_DATA) +scenario=run) \
	$(call gate_bist_run,rtl_trst,$<,$(GATE_BIST_DATA) +scenario=trst) \
	$(call gate_bist_run,rtl_tlr,$<,$(GATE_BIST_DATA) +scenario=tlr) \
	if [ -n "$$failed" ]; then echo "gate-bist-rtl: FAIL ($${failed# })"; exit 1; fi; \
	echo "gate-bist-rtl: PASS"

# The committed tables must be the generator's output
gate-bist-doc:
	@$(GATE_BIST_TOOL) rst --check $(GATE_BIST_DOC)

gate-bist-doc-update:
	$(GATE_BIST_TOOL) rst --out $(GATE_BIST_DOC)

# Write the bit map traced in the netlists into the sequence file
gate-bist-map-update:
	$(GATE_BIST_TOOL) map $(GATE_BIST_NETLIST_ARGS) --write

# Self-tests: each check must fail on a known fault
GATE_FAULTS := $(GATE_BUILD)/faults
GATE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

$(GATE_FAULTS)/engine_cut.v: $(GATE_ENGINE_FILE) $(ENGINE_SCAN_CHAINS) $(GATE_DIR)/break_netlist.py
	$(PYTHON) $(GATE_DIR)/break_netlist.py cut-scan --netlist $(ENGINE_NETLIST) --chains $(ENGINE_SCAN_CHAINS) \
		--chain 5 --position 100 --out $@

$(GATE_FAULTS)/top_no_reset.v: $(GATE_TOP_FILE) $(GATE_ENGINE_FILE) $(GATE_DIR)/break_netlist.py
	$(PYTHON) $(GATE_DIR)/break_netlist.py drop-reset --netlist $(TOP_NETLIST) --context $(ENGINE_NETLIST) \
		--port res_valid --kit $(GATE_KIT) --macros rtl/macros --out $@

# One operator changed in one generated model must show up as a difference
gate-cells-selftest: $(GATE_WORK)/cells.v
	@echo "gate-cells-selftest: comparing a corrupted model with the kit"
	@if $(PYTHON) $(GATE_DIR)/check_cells.py --kit $(GATE_KIT) --cells $< --work $(GATE_FAULTS)/cells --corrupt \
		--iverilog $(GATE_IVERILOG) --vvp $(GATE_VVP); then \
		echo "gate-cells-selftest: FAIL, the corrupted model passed"; exit 1; fi
	@echo "gate-cells-selftest: PASS"

# A cut in engine chain 5 breaks top chains 5, 29, 53 and 77. The trace must
# find the constant on exactly those, and the shift must fail exactly those.
gate-scan-selftest: $(GATE_FAULTS)/engine_cut.v
	@echo "gate-scan-selftest: shifting through a netlist with one scan link cut"
	@$(GATE_MAKE) gate-scan ENGINE_NETLIST=$< GATE_WORK=$(GATE_FAULTS)/scan_cut \
		> $(GATE_FAULTS)/scan_cut.log 2>&1; status=$$?; \
	grep -E 'constant|chain [0-9]+ \(|FAIL|PASS' $(GATE_FAULTS)/scan_cut.log; \
	traced=$$(grep -E 'ERROR chain [0-9]+: .* constant' $(GATE_FAULTS)/scan_cut.log | grep -oE 'chain [0-9]+' \
		| awk '{print $$2}' | sort -nu | tr '\n' ' '); \
	shifted=$$(grep -oE 'scan_tb: chain [0-9]+ \(' $(GATE_FAULTS)/scan_cut.log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	echo "gate-scan-selftest: exit $$status, trace flags [$$traced], shift flags [$$shifted]"; \
	if [ $$status -eq 0 ] || [ "$$traced" != "5 29 53 77 " ] || [ "$$shifted" != "5 29 53 77 " ]; then \
		echo "gate-scan-selftest: FAIL, the cut was not reported as expected"; exit 1; fi; \
	echo "gate-scan-selftest: PASS"

# Two flops swap places in engine chain 9 and in top chain 120. Each chain
# stays whole, so scan_out alone would pass. The trace and the element
# checks of the shift must flag exactly 9, 33, 57, 81 and 120.
.PHONY: gate-scan-reorder-selftest
gate-selftest: gate-scan-reorder-selftest

$(GATE_FAULTS)/engine_swap.v: $(GATE_ENGINE_FILE) $(ENGINE_SCAN_DEF) $(GATE_DIR)/break_netlist.py
	$(PYTHON) $(GATE_DIR)/break_netlist.py swap-scan --netlist $(ENGINE_NETLIST) --definitions $(ENGINE_SCAN_DEF) \
		--chain 9 --position 200 --other 203 --out $@

$(GATE_FAULTS)/top_swap.v: $(GATE_TOP_FILE) $(TOP_SCAN_DEF) $(GATE_DIR)/break_netlist.py
	$(PYTHON) $(GATE_DIR)/break_netlist.py swap-scan --netlist $(TOP_NETLIST) --definitions $(TOP_SCAN_DEF) \
		--chain 120 --position 10 --other 11 --out $@

gate-scan-reorder-selftest: $(GATE_FAULTS)/engine_swap.v $(GATE_FAULTS)/top_swap.v
	@echo "gate-scan-reorder-selftest: shifting through netlists with two flops swapped in one chain of each"
	@$(GATE_MAKE) gate-scan ENGINE_NETLIST=$(GATE_FAULTS)/engine_swap.v TOP_NETLIST=$(GATE_FAULTS)/top_swap.v \
		GATE_WORK=$(GATE_FAULTS)/scan_swap > $(GATE_FAULTS)/scan_swap.log 2>&1; status=$$?; \
	grep -E 'differs from the definition|scan_tb: chain|FAIL|PASS' $(GATE_FAULTS)/scan_swap.log; \
	traced=$$(grep -E 'ERROR chain [0-9]+: the netlist differs from the definition' $(GATE_FAULTS)/scan_swap.log \
		| grep -oE 'chain [0-9]+' | awk '{print $$2}' | sort -nu | tr '\n' ' '); \
	shifted=$$(grep -oE 'scan_tb: chain [0-9]+ \(' $(GATE_FAULTS)/scan_swap.log | awk '{print $$3}' | sort -nu | tr '\n' ' '); \
	echo "gate-scan-reorder-selftest: exit $$status, trace flags [$$traced], shift flags [$$shifted]"; \
	if [ $$status -eq 0 ] || [ "$$traced" != "9 33 57 81 120 " ] || [ "$$shifted" != "9 33 57 81 120 " ]; then \
		echo "gate-scan-reorder-selftest: FAIL, the swap was not reported as expected"; exit 1; fi; \
	echo "gate-scan-reorder-selftest: PASS"

# The flop behind res_valid loses its reset and must show up as unknown
gate-reset-selftest: $(GATE_FAULTS)/top_no_reset.v
	@echo "gate-reset-selftest: reset of a netlist whose res_valid flop has no reset"
	@$(GATE_MAKE) gate-reset TOP_NETLIST=$< GATE_WORK=$(GATE_FAULTS)/no_reset \
		> $(GATE_FAULTS)/no_reset.log 2>&1; status=$$?; \
	grep -E 'reset_tb: ' $(GATE_FAULTS)/no_reset.log | head -8; \
	others=$$(grep -E 'reset_tb: [0-9]+ ps: .*(unknown bits|, not |not low)' $(GATE_FAULTS)/no_reset.log \
		| grep -vc ' res_valid '); \
	if [ $$status -eq 0 ] || ! grep -q ' res_valid has 1 unknown' $(GATE_FAULTS)/no_reset.log || [ $$others -ne 0 ]; then \
		echo "gate-reset-selftest: FAIL, the missing reset was not reported as expected"; exit 1; fi; \
	echo "gate-reset-selftest: PASS"

# Each BIST check must fail on a bad input, for the expected reason
GATE_BIST_BAD = $(GATE_FAULTS)/bist

$(GATE_BIST_BAD)/swapped.txt: $(GATE_BIST_SEQUENCE) $(GATE_DIR)/bist_sequence.py
	@mkdir -p $(@D)
	$(GATE_BIST_TOOL) data --swap 22 27 --out $@

$(GATE_BIST_BAD)/tight.txt: $(GATE_BIST_SEQUENCE) $(GATE_DIR)/bist_sequence.py
	@mkdir -p $(@D)
	$(GATE_BIST_TOOL) data --tighten --out $@

# Run one check on a bad input (name, command, text its log must hold) and
# add the name to failed unless the check fails with that text
define gate_bist_bad
$(2) > $(GATE_BIST_BAD)/$(1).log 2>&1; status=$$?; \
grep -E '^(bist_tb|bist_sequence): (ERROR|FAIL)' $(GATE_BIST_BAD)/$(1).log | head -4 | sed 's/^/  /'; \
if [ $$status -ne 0 ] && grep -qF '$(3)' $(GATE_BIST_BAD)/$(1).log; then \
	echo "gate-bist-selftest: $(1) failed as expected"; \
else echo "gate-bist-selftest: $(1) did not fail as expected (exit $$status)"; failed="$$failed $(1)"; fi;
endef

GATE_BIST_SIM = $(GATE_WORK)/bist/bist_sim +verilator+seed+$(GATE_SEED) +verilator+rand+reset+2

# Bad inputs: a stuck bit that the run does not expect, a bit map with
# bits 22 and 27 swapped (the window bank and the source memory of engine
# 2), limits one cycle below the measured ones, a core that ignores
# trst_n, a Test-Logic-Reset that clears the request toggle, and a hand
# edit of the document tables
gate-bist-selftest: $(GATE_WORK)/bist/bist_sim $(GATE_WORK)/bist/sequence.txt $(GATE_BIST_BAD)/swapped.txt \
		$(GATE_BIST_BAD)/tight.txt
	@echo "gate-bist-selftest: BIST checks on bad inputs"
	@failed=""; \
	$(call gate_bist_bad,stuck,$(GATE_BIST_SIM) $(GATE_BIST_DATA) '+stuck_macro=$(GATE_BIST_WINDOW)',($(GATE_BIST_WINDOW)) reported fail) \
	$(call gate_bist_bad,swapped,$(GATE_BIST_SIM) +sequence=$(GATE_BIST_BAD)/swapped.txt \
		'+stuck_macro=$(GATE_BIST_WINDOW)' '+expect_macro=$(GATE_BIST_WINDOW)',($(GATE_BIST_WINDOW)) reported pass) \
	$(call gate_bist_bad,tight,$(GATE_BIST_SIM) +sequence=$(GATE_BIST_BAD)/tight.txt,the limit is) \
	$(call gate_bist_bad,trst,$(GATE_BIST_SIM) $(GATE_BIST_DATA) +scenario=trst +fault=core_ignores_trst,right after the reset: done is not 1) \
	$(call gate_bist_bad,tlr,$(GATE_BIST_SIM) $(GATE_BIST_DATA) +scenario=tlr +fault=tlr_clears_toggle,right after the reset: done is not 1) \
	$(call gate_bist_bad,map,$(GATE_BIST_TOOL) map $(GATE_BIST_NETLIST_ARGS) --swap 22 27,the bit map differs from the netlists) \
	sed 's/^   \* - 0001$$/   * - 0010/' $(GATE_BIST_DOC) > $(GATE_BIST_BAD)/edited.rst; \
	$(call gate_bist_bad,doc,$(GATE_BIST_TOOL) rst --check $(GATE_BIST_BAD)/edited.rst,differs from the output) \
	if [ -n "$$failed" ]; then echo "gate-bist-selftest: FAIL ($${failed# })"; exit 1; fi; \
	echo "gate-bist-selftest: PASS"
