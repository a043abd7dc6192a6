# Bittern-FME build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads 8

ENGINE_RTL := rtl/fme_pkg.sv $(sort $(wildcard rtl/cell_*.sv rtl/sram_*.sv rtl/engine_*.sv)) rtl/fme_engine.sv
TOP_RTL := rtl/fme_pkg.sv $(filter-out rtl/fme_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_COMMON := flow/common.tcl flow/libs.tcl flow/checks.tcl
SYNTH_SCRIPTS := flow/synth.tcl flow/libs.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/spine_bus_order.txt
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/report.tcl
ABSTRACT_SCRIPTS := $(FLOW_COMMON) flow/abstract.tcl

.PHONY: all engine top engine-place top-synth engine-cts check-floorplan ci pictures clean-fme_engine clean-fme_top FORCE
all: engine top

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $@ changed"; fi
endef

# Run a stage, log it and record its wall time
define run_stage
	@mkdir -p $(@D)
	@echo "make: $(1) $(2) started"
	@start=$$(date +%s); \
	BLOCK=$(1) OUT=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/stage_times.txt; \
	grep -h '^FLOW-' $(BUILD)/$(1)/$(2).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD)/$(1)/$(2).log; echo "make: $(1) $(2) failed, see $(BUILD)/$(1)/$(2).log"; exit 1; fi
	@echo "make: $(1) $(2) done"
endef

# Stages of one block (name, views it reads, RTL): synth, floorplan, place
define block_rules
$(BUILD)/$(1)/synth.hash: $(3) $(SYNTH_SCRIPTS) flow/$(1)/setup.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.hash
	$$(call run_stage,$(1),synth,RTL_FILES="$(3)" $(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/1_synth.v $(FLOORPLAN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc $(2) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/2_floorplan.odb $(PLACE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/eco.tcl constraints/$(1)_func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.hash
	$$(call run_stage,$(1),place,$(OPENROAD) flow/place.tcl)

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# The top reads the engine's views, written after its clock tree until the
# engine is routed
ENGINE_VIEWS := $(BUILD)/fme_engine/views/fme_engine.lef $(BUILD)/fme_engine/views/fme_engine_slow.lib

$(eval $(call block_rules,fme_engine,,$(ENGINE_RTL)))
$(eval $(call block_rules,fme_top,$(ENGINE_VIEWS),$(TOP_RTL)))

$(BUILD)/fme_engine/views.hash: $(BUILD)/fme_engine/4_cts.odb $(ABSTRACT_SCRIPTS) constraints/fme_engine_func.sdc FORCE
	$(stamp)
$(ENGINE_VIEWS) &: $(BUILD)/fme_engine/views.hash
	$(call run_stage,fme_engine,views,$(OPENROAD) flow/abstract.tcl)

engine: $(BUILD)/fme_engine/3_place.odb
top: $(BUILD)/fme_top/3_place.odb
engine-place: $(BUILD)/fme_engine/3_place.odb
top-synth: $(BUILD)/fme_top/1_synth.v

# Clock tree of the engine, outside the CI path for now
$(BUILD)/fme_engine/cts.hash: $(BUILD)/fme_engine/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/macro_clocks.tcl flow/report.tcl flow/fme_engine/clock.tcl constraints/fme_engine_func.sdc FORCE
	$(stamp)
$(BUILD)/fme_engine/4_cts.odb: $(BUILD)/fme_engine/cts.hash
	$(call run_stage,fme_engine,cts,$(OPENROAD) flow/cts.tcl)
engine-cts: $(BUILD)/fme_engine/4_cts.odb

# Hold the placed engine to the floorplan and scan targets, after showing
# that the check rejects a known bad layout
check-floorplan: $(BUILD)/fme_engine/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py fme_engine $(BUILD)/fme_engine

# Run the continuous integration steps
ci:
	bash scripts/ci.sh

# Draw each placed level as a small picture for the documents
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram_256x128,$(KIT_LEF)/$(macro).lef)

doc/images/fme_engine_place.png: $(BUILD)/fme_engine/3_place.odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/fme_engine/3_place.def $@ --height 800 \
		$(addprefix --lef ,$(PICTURE_LEFS))

doc/images/fme_top_place.png: $(BUILD)/fme_top/3_place.odb scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(BUILD)/fme_top/3_place.def $@ --height 900 \
		$(addprefix --lef ,$(PICTURE_LEFS) $(BUILD)/fme_engine/views/fme_engine.lef)

pictures: doc/images/fme_engine_place.png doc/images/fme_top_place.png
