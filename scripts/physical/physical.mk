# Physical checks beyond sign-off

PHYSICAL := $(BUILD)/physical
PHYSICAL_SCRIPTS := scripts/physical
PHYSICAL_OPENROAD ?= openroad -exit -no_init -threads 1

# Databases
PHYSICAL_ENGINE_START_ODB ?= $(BUILD)/fme_engine/2_floorplan.odb
PHYSICAL_ENGINE_PLACED_ODB ?= $(BUILD)/fme_engine/3_place.odb
PHYSICAL_ENGINE_FINAL_ODB ?= $(BUILD)/fme_engine/final.odb
PHYSICAL_TOP_FINAL_ODB ?= $(BUILD)/fme_top/final.odb

# Targets
SLVT_LIMIT_PCT := 28
ENGINE_COPIES := 4
START_UTILIZATION_PCT := 54
START_UTILIZATION_TOLERANCE_PCT := 1
MACRO_HALO_UM := 1.0
CHANNEL_LIMIT_UM := 10

# IR drop: budget, loads and feed points
IR_SUPPLY_V := 0.63
IR_BUDGET_PCT := 3
IR_SCALE := 1.25
IR_NETS := VDD VSS
# The kit's extraction figures for M8 and M9 (8.4 and 8.9 ohm/um) at their
# 40 nm default width
IR_LAYER_RC := M8=0.336 M9=0.356
IR_MACRO_MW := 128x64=1.5 256x128=2.0
IR_FUNC_PERIOD_NS := 0.888
IR_SHIFT_PERIOD_NS := 10
IR_FUNC_ACTIVITY := 0.2
IR_SHIFT_ACTIVITY := 0.5
IR_BUMPS ?= $(BUILD)/fme_top/bumps.txt
IR_BUMP_LAYER := M9
IR_BUMP_PITCH_UM := 50
IR_BUMP_PAD_UM := 16
IR_BUMP_SIZE_UM := 10
IR_PARTITION_MASTER := fme_engine
IR_ENGINE_SIGNOFF_POWER ?= $(BUILD)/signoff/fme_engine/power/instances.tsv
IR_TOP_SIGNOFF_POWER ?= $(BUILD)/signoff/fme_top/power/instances.tsv
IR_ENGINE_FUNC_SDC ?= constraints/fme_engine_func.sdc
IR_ENGINE_SHIFT_SDC ?= constraints/fme_engine_shift.sdc
IR_TOP_FUNC_SDC ?= constraints/fme_top_func.sdc
IR_TOP_SHIFT_SDC ?= constraints/fme_top_shift.sdc

.PHONY: check-slvt check-slvt-self-test check-floorplan-final check-floorplan-final-self-test \
	check-ir check-ir-self-test physical-bumps physical-checks

# Survey a database (database, survey file). An old survey is removed first,
# so that a failed run can never leave stale figures behind. Each check keeps
# its own surveys, so that the checks can run side by side.
define physical_survey
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@echo "physical: surveying $(1)"
	@SURVEY_DB=$(1) SURVEY_OUT=$(2) $(PHYSICAL_OPENROAD) $(PHYSICAL_SCRIPTS)/survey.tcl > $(2:.tsv=.log) 2>&1 \
		|| { tail -n 5 $(2:.tsv=.log); echo "FAIL survey of $(1), see $(2:.tsv=.log)"; exit 1; }
	@grep -h '^SURVEY' $(2:.tsv=.log)
endef

# Compute vectorless instance power (database, constraints, activity, table)
define physical_power
	@echo "physical: vectorless power of $(1) at $(3) toggles a cycle under $(2)"
	@POWER_DB=$(1) POWER_SDC=$(2) POWER_ACTIVITY=$(3) POWER_OUT=$(4) $(PHYSICAL_OPENROAD) $(PHYSICAL_SCRIPTS)/power.tcl \
		> $(4:.tsv=.log) 2>&1 || { tail -n 5 $(4:.tsv=.log); echo "FAIL power of $(1), see $(4:.tsv=.log)"; exit 1; }
	@grep -h '^POWER' $(4:.tsv=.log)
endef

# Solve the flat unit (top database, engine database, bump file). The engine's
# cells and grid are copied into each of its instances at the top.
define physical_ir
	@echo "physical: solving the unit from $(1) with $(2) merged into each $(IR_PARTITION_MASTER)"
	@IR_DB=$(1) IR_PARTITION_DB=$(2) IR_PARTITION_MASTER=$(IR_PARTITION_MASTER) IR_LEVEL=unit IR_NETS="$(IR_NETS)" \
		IR_SUPPLY=$(IR_SUPPLY_V) IR_LAYER_RC="$(subst =, ,$(IR_LAYER_RC))" IR_BUMPS=$(3) IR_BUMP_SIZE=$(IR_BUMP_SIZE_UM) \
		IR_OUT_DIR=$(PHYSICAL)/ir IR_LOADS="func $(PHYSICAL)/ir/unit.func.load shift $(PHYSICAL)/ir/unit.shift.load" \
		$(PHYSICAL_OPENROAD) $(PHYSICAL_SCRIPTS)/ir.tcl > $(PHYSICAL)/ir/unit.log 2>&1 \
		|| { tail -n 5 $(PHYSICAL)/ir/unit.log; echo "FAIL solver session of the unit, see $(PHYSICAL)/ir/unit.log"; exit 1; }
	@grep -h '^IR\(:\|-MERGE\|-RUN\|-DONE\|-GRID\|-BUMPS\)\|Worstcase IR drop' $(PHYSICAL)/ir/unit.log
endef

# SLVT share
check-slvt: check-slvt-self-test
	$(call physical_survey,$(PHYSICAL_ENGINE_FINAL_ODB),$(PHYSICAL)/slvt/engine_final.tsv)
	$(call physical_survey,$(PHYSICAL_TOP_FINAL_ODB),$(PHYSICAL)/slvt/top_final.tsv)
	$(PYTHON) $(PHYSICAL_SCRIPTS)/slvt.py --engine $(PHYSICAL)/slvt/engine_final.tsv \
		--top $(PHYSICAL)/slvt/top_final.tsv --limit $(SLVT_LIMIT_PCT) --copies $(ENGINE_COPIES)

check-slvt-self-test:
	$(PYTHON) $(PHYSICAL_SCRIPTS)/slvt.py --self-test

# Utilization and channels
check-floorplan-final: check-floorplan-final-self-test
	$(call physical_survey,$(PHYSICAL_ENGINE_START_ODB),$(PHYSICAL)/floorplan/engine_start.tsv)
	$(call physical_survey,$(PHYSICAL_ENGINE_PLACED_ODB),$(PHYSICAL)/floorplan/engine_placed.tsv)
	$(call physical_survey,$(PHYSICAL_ENGINE_FINAL_ODB),$(PHYSICAL)/floorplan/engine_final.tsv)
	$(call physical_survey,$(PHYSICAL_TOP_FINAL_ODB),$(PHYSICAL)/floorplan/top_final.tsv)
	$(PYTHON) $(PHYSICAL_SCRIPTS)/floorplan_final.py --start $(PHYSICAL)/floorplan/engine_start.tsv \
		--placed $(PHYSICAL)/floorplan/engine_placed.tsv --final $(PHYSICAL)/floorplan/engine_final.tsv \
		--top $(PHYSICAL)/floorplan/top_final.tsv --target $(START_UTILIZATION_PCT) \
		--tolerance $(START_UTILIZATION_TOLERANCE_PCT) --halo $(MACRO_HALO_UM) \
		--channel-limit $(CHANNEL_LIMIT_UM) --copies $(ENGINE_COPIES)

check-floorplan-final-self-test:
	$(PYTHON) $(PHYSICAL_SCRIPTS)/floorplan_final.py --self-test

# Development bump positions, until the flow writes its own
physical-bumps:
	@mkdir -p $(PHYSICAL)
	@rm -f $(PHYSICAL)/bumps.txt
	@echo "physical: bumps on the $(IR_BUMP_LAYER) straps of $(PHYSICAL_TOP_FINAL_ODB)"
	@BUMPS_DB=$(PHYSICAL_TOP_FINAL_ODB) BUMPS_LAYER=$(IR_BUMP_LAYER) BUMPS_PITCH=$(IR_BUMP_PITCH_UM) BUMPS_PAD=$(IR_BUMP_PAD_UM) \
		BUMPS_NETS="$(IR_NETS)" BUMPS_OUT=$(PHYSICAL)/bumps.txt $(PHYSICAL_OPENROAD) $(PHYSICAL_SCRIPTS)/bumps.tcl \
		> $(PHYSICAL)/bumps.log 2>&1 || { tail -n 5 $(PHYSICAL)/bumps.log; exit 1; }
	@grep -h '^BUMPS' $(PHYSICAL)/bumps.log
	@echo "physical: wrote $(PHYSICAL)/bumps.txt"

# Static IR drop of the flat unit, from the bumps to every cell. The functional
# load is sign-off's workload power where a full sign-off run has written it,
# and a vectorless estimate otherwise.
ir_kind = $(if $(wildcard $(1)),signoff,estimate)
ir_func_table = $(if $(wildcard $(1)),$(1),$(PHYSICAL)/ir/$(2).func.tsv)

check-ir: check-ir-self-test
	@rm -rf $(PHYSICAL)/ir
	@mkdir -p $(PHYSICAL)/ir
	@test -f $(IR_BUMPS) || { echo "FAIL bump file $(IR_BUMPS) is missing ('make physical-bumps' writes development positions to $(PHYSICAL)/bumps.txt)"; exit 1; }
	@echo "physical: functional load of fme_engine from $(call ir_func_table,$(IR_ENGINE_SIGNOFF_POWER),fme_engine) ($(call ir_kind,$(IR_ENGINE_SIGNOFF_POWER)))"
	$(if $(wildcard $(IR_ENGINE_SIGNOFF_POWER)),,$(call physical_power,$(PHYSICAL_ENGINE_FINAL_ODB),$(IR_ENGINE_FUNC_SDC),$(IR_FUNC_ACTIVITY),$(PHYSICAL)/ir/fme_engine.func.tsv))
	$(call physical_power,$(PHYSICAL_ENGINE_FINAL_ODB),$(IR_ENGINE_SHIFT_SDC),$(IR_SHIFT_ACTIVITY),$(PHYSICAL)/ir/fme_engine.shift.tsv)
	@echo "physical: functional load of fme_top from $(call ir_func_table,$(IR_TOP_SIGNOFF_POWER),fme_top) ($(call ir_kind,$(IR_TOP_SIGNOFF_POWER)))"
	$(if $(wildcard $(IR_TOP_SIGNOFF_POWER)),,$(call physical_power,$(PHYSICAL_TOP_FINAL_ODB),$(IR_TOP_FUNC_SDC),$(IR_FUNC_ACTIVITY),$(PHYSICAL)/ir/fme_top.func.tsv))
	$(call physical_power,$(PHYSICAL_TOP_FINAL_ODB),$(IR_TOP_SHIFT_SDC),$(IR_SHIFT_ACTIVITY),$(PHYSICAL)/ir/fme_top.shift.tsv)
	$(PYTHON) $(PHYSICAL_SCRIPTS)/ir.py loads \
		--fme_engine-func $(call ir_func_table,$(IR_ENGINE_SIGNOFF_POWER),fme_engine) \
		--fme_engine-func-kind $(call ir_kind,$(IR_ENGINE_SIGNOFF_POWER)) \
		--fme_engine-shift $(PHYSICAL)/ir/fme_engine.shift.tsv \
		--fme_top-func $(call ir_func_table,$(IR_TOP_SIGNOFF_POWER),fme_top) \
		--fme_top-func-kind $(call ir_kind,$(IR_TOP_SIGNOFF_POWER)) \
		--fme_top-shift $(PHYSICAL)/ir/fme_top.shift.tsv \
		--fme_engine-database $(PHYSICAL_ENGINE_FINAL_ODB) --fme_top-database $(PHYSICAL_TOP_FINAL_ODB) \
		$(addprefix --macro-mw ,$(IR_MACRO_MW)) --func-period $(IR_FUNC_PERIOD_NS) \
		--shift-period $(IR_SHIFT_PERIOD_NS) --scale $(IR_SCALE) --out-dir $(PHYSICAL)/ir
	$(call physical_ir,$(PHYSICAL_TOP_FINAL_ODB),$(PHYSICAL_ENGINE_FINAL_ODB),$(IR_BUMPS))
	$(PYTHON) $(PHYSICAL_SCRIPTS)/ir.py judge --log $(PHYSICAL)/ir/unit.log --supply $(IR_SUPPLY_V) \
		--budget-pct $(IR_BUDGET_PCT) --scale $(IR_SCALE) --nets $(IR_NETS) $(addprefix --layer-rc ,$(IR_LAYER_RC)) \
		--bump-layer $(IR_BUMP_LAYER) --copies $(ENGINE_COPIES) \
		--engine-func-kind $(call ir_kind,$(IR_ENGINE_SIGNOFF_POWER)) --top-func-kind $(call ir_kind,$(IR_TOP_SIGNOFF_POWER))

check-ir-self-test:
	$(PYTHON) $(PHYSICAL_SCRIPTS)/ir.py --self-test

physical-checks: check-slvt check-floorplan-final check-ir
