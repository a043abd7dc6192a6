# Unit tests of the top data path
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top_datapath
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 --unroll-count 8 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --assert -I$(ROOT)/rtl

PACKAGE := $(ROOT)/rtl/fme_pkg.sv $(ROOT)/rtl/cell_clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_R.sv
CACHE := $(ROOT)/rtl/macros/fakeram_256x128.sv $(ROOT)/rtl/sram_sp_256x128.sv
FILL_RTL := $(PACKAGE) $(CACHE) $(ROOT)/rtl/top_tile_cache.sv $(ROOT)/rtl/top_axi_read.sv $(ROOT)/rtl/top_window_fill.sv
DISPATCH_RTL := $(PACKAGE) $(ROOT)/rtl/top_dispatch.sv $(ROOT)/rtl/top_result.sv
AXI_RTL := $(PACKAGE) $(ROOT)/rtl/top_axi_read.sv

TESTS := fill axi dispatch

.PHONY: all $(TESTS) bad
all: $(TESTS)

define build_test
$(BUILD)/$(1)/V$(1)_tb: $(2) $(1)_tb.sv
	@echo "building $(1)_tb"
	@mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VFLAGS) --top-module $(1)_tb --Mdir $(BUILD)/$(1) -o V$(1)_tb $(2) $(1)_tb.sv > $(BUILD)/$(1)/build.log 2>&1 || (tail -30 $(BUILD)/$(1)/build.log; exit 1)

$(1): $(BUILD)/$(1)/V$(1)_tb
	@echo "running $(1)_tb"
	$(BUILD)/$(1)/V$(1)_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 $(ARGS)
endef

SEED ?= 1

$(eval $(call build_test,fill,$(FILL_RTL)))
$(eval $(call build_test,axi,$(AXI_RTL)))
$(eval $(call build_test,dispatch,$(DISPATCH_RTL)))

# Each test must fail on a corrupted input
bad: $(BUILD)/fill/Vfill_tb $(BUILD)/axi/Vaxi_tb $(BUILD)/dispatch/Vdispatch_tb
	@echo "running each test on a bad input, every one must fail"
	@! $(BUILD)/fill/Vfill_tb +bad_burst=5 > $(BUILD)/fill/bad.log 2>&1 && grep -m1 ERROR $(BUILD)/fill/bad.log
	@! $(BUILD)/axi/Vaxi_tb +bad_beat=1 > $(BUILD)/axi/bad.log 2>&1 && grep -m1 ERROR $(BUILD)/axi/bad.log
	@! $(BUILD)/dispatch/Vdispatch_tb +bad_engine=1 > $(BUILD)/dispatch/bad.log 2>&1 && grep -m1 ERROR $(BUILD)/dispatch/bad.log
	@echo "every test failed on its bad input, as it must"
