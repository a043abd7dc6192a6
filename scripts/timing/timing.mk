# Flat timing checks

TIMING_OUT := $(BUILD)/timing
TIMING_STA ?= sta -no_init -no_splash -threads 2 -exit
TIMING_JUDGE = $(PYTHON) scripts/timing/judge.py
TIMING_SCRIPTS := scripts/timing/flat_session.tcl /opt/signoff/sdc.tcl flow/libs.tcl
TIMING_MODES := func shift bist
TIMING_CORNERS := slow fast
TIMING_SLEW_DEFAULT_PS := 60
TIMING_PORT_SKEW_PS := 25

# Inputs: the signed-off layouts (final), or the stage databases with
# parasitics estimated from placement (stage)
TIMING_INPUTS ?= final
TIMING_RUN := $(TIMING_OUT)/$(TIMING_INPUTS)
TIMING_SIGNOFF ?= $(BUILD)/signoff
TIMING_STAGE := $(TIMING_OUT)/stage_views
TIMING_ENGINE_STAGE_ODB ?= $(BUILD)/fme_engine/4_cts.odb
TIMING_TOP_STAGE_ODB ?= $(BUILD)/fme_top/3_place.odb

ifeq ($(TIMING_INPUTS),stage)
TIMING_TOP_NETLIST ?= $(TIMING_STAGE)/fme_top.v
TIMING_ENGINE_NETLIST ?= $(TIMING_STAGE)/fme_engine.v
TIMING_TOP_SPEF_slow ?= $(TIMING_STAGE)/fme_top.spef
TIMING_TOP_SPEF_fast ?= $(TIMING_STAGE)/fme_top.spef
TIMING_ENGINE_SPEF_slow ?= $(TIMING_STAGE)/fme_engine.spef
TIMING_ENGINE_SPEF_fast ?= $(TIMING_STAGE)/fme_engine.spef
else
TIMING_TOP_NETLIST ?= $(TIMING_SIGNOFF)/fme_top/layout/final.v
TIMING_ENGINE_NETLIST ?= $(TIMING_SIGNOFF)/fme_engine/layout/final.v
TIMING_TOP_SPEF_slow ?= $(TIMING_SIGNOFF)/fme_top/parasitics/SS.spef
TIMING_TOP_SPEF_fast ?= $(TIMING_SIGNOFF)/fme_top/parasitics/FF.spef
TIMING_ENGINE_SPEF_slow ?= $(TIMING_SIGNOFF)/fme_engine/parasitics/SS.spef
TIMING_ENGINE_SPEF_fast ?= $(TIMING_SIGNOFF)/fme_engine/parasitics/FF.spef
endif
# Name a missing sign-off output instead of failing on a missing rule
ifneq ($(TIMING_INPUTS),stage)
$(sort $(TIMING_TOP_NETLIST) $(TIMING_ENGINE_NETLIST) $(TIMING_TOP_SPEF_slow) $(TIMING_TOP_SPEF_fast) $(TIMING_ENGINE_SPEF_slow) $(TIMING_ENGINE_SPEF_fast)):
	@echo "timing: $@ is missing; the sign-off run of its level writes it"
	@exit 1
endif

TIMING_SDC_func ?= constraints/fme_top_func.sdc
TIMING_SDC_shift ?= constraints/fme_top_shift.sdc
TIMING_SDC_bist ?= constraints/fme_top_bist.sdc

# Designs: the unit, and the small spine design of the self-tests
TIMING_main_TOP := fme_top
TIMING_main_BLOCK := fme_engine
TIMING_main_COUNT := 4
TIMING_main_SKIP := clk rst_n scan_mode scan_en scan_in scan_out
TIMING_main_TYPICAL_ONLY := */fakeregfile_128x64 */fakeram7_128x64
TIMING_spine_TOP := spine_top
TIMING_spine_BLOCK := spine_block
TIMING_spine_COUNT := 2
TIMING_spine_SKIP := clk rst_n scan_en
TIMING_spine_TYPICAL_ONLY :=

# Run one session (folder, mode, corner, SDC, design, top and block netlists,
# top and block SPEF) under a lock, so that only one runs at a time
timing_session_command = flock $(TIMING_OUT)/session.lock env TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(1)/$(2)/$(3) TIMING_SDC=$(4) TIMING_TOP=$(TIMING_$(5)_TOP) TIMING_BLOCK=$(TIMING_$(5)_BLOCK) TIMING_BLOCK_COUNT=$(TIMING_$(5)_COUNT) TIMING_SKIP_PORTS="$(TIMING_$(5)_SKIP)" TIMING_BLOCK_TYPICAL_ONLY="$(TIMING_$(5)_TYPICAL_ONLY)" TIMING_TOP_NETLIST=$(6) TIMING_BLOCK_NETLIST=$(7) TIMING_TOP_SPEF=$(8) TIMING_BLOCK_SPEF=$(9) $(TIMING_STA) scripts/timing/flat_session.tcl 2>&1 | tee $(1)/$(2)/$(3)/session.log | grep --line-buffered -E '^(flat timing|TIMING-ERROR)'; status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ] || ! grep -q 'SESSION DONE' $(1)/$(2)/$(3)/session.log; then tail -n 5 $(1)/$(2)/$(3)/session.log; echo "timing: $(5) $(2) $(3) session failed, see $(1)/$(2)/$(3)/session.log"; exit 1; fi

define timing_session
$(1)/$(2)/$(3)/done: $(4) $(6) $(7) $(filter-out none,$(8) $(9)) $(TIMING_SCRIPTS)
	@mkdir -p $$(@D) $(TIMING_OUT)
	@echo "timing: $(5) $(2) $(3) waiting for the session lock"
	@$$(call timing_session_command,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))
	@touch $$@
endef

TIMING_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_RUN)/$(mode)/$(corner)/done))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,$(TIMING_RUN),$(mode),$(corner),$(TIMING_SDC_$(mode)),main,$(TIMING_TOP_NETLIST),$(TIMING_ENGINE_NETLIST),$(TIMING_TOP_SPEF_$(corner)),$(TIMING_ENGINE_SPEF_$(corner))))))

# Write netlists and estimated parasitics of the stage databases. The
# databases are not prerequisites, so that these checks never start another
# level's flow. A view is written again once its database is newer.
define timing_stage_views
$(TIMING_STAGE)/$(1).v $(TIMING_STAGE)/$(1).spef &: scripts/timing/stage_views.tcl timing-always
	@test -f $(2) || { echo "timing: $(2) is missing"; exit 1; }
	@if [ ! -f $(TIMING_STAGE)/$(1).spef ] || [ $(2) -nt $(TIMING_STAGE)/$(1).spef ] || \
	    [ scripts/timing/stage_views.tcl -nt $(TIMING_STAGE)/$(1).spef ]; then \
		mkdir -p $(TIMING_STAGE); echo "timing: writing stage views of $(1) from $(2)"; \
		STAGE_ODB=$(2) STAGE_OUT=$(TIMING_STAGE) STAGE_NAME=$(1) openroad -exit -no_init -threads 2 \
			scripts/timing/stage_views.tcl > $(TIMING_STAGE)/$(1).log 2>&1 || \
			{ tail -n 5 $(TIMING_STAGE)/$(1).log; rm -f $(TIMING_STAGE)/$(1).spef; exit 1; }; fi
endef
$(eval $(call timing_stage_views,fme_engine,$(TIMING_ENGINE_STAGE_ODB)))
$(eval $(call timing_stage_views,fme_top,$(TIMING_TOP_STAGE_ODB)))
.PHONY: timing-always

.PHONY: check-flat-timing check-clock-slew check-port-skew check-scan-in-fanout timing-checks
.PHONY: check-flat-timing-self-test check-clock-slew-self-test check-port-skew-self-test timing-self-tests

# Setup and hold slack across the hierarchy
check-flat-timing: $(TIMING_SESSIONS)
	@echo "timing: flat timing of $(TIMING_INPUTS) inputs"
	$(TIMING_JUDGE) flat-timing --runs $(TIMING_RUN) --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) \
		--table $(TIMING_RUN)/flat_timing.txt

# Slew at every clock network pin against the SDC's clock path limit
check-clock-slew: $(TIMING_SESSIONS)
	@echo "timing: clock slew of $(TIMING_INPUTS) inputs"
	$(TIMING_JUDGE) clock-slew --runs $(TIMING_RUN) --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) \
		--default-limit $(TIMING_SLEW_DEFAULT_PS) --table $(TIMING_RUN)/clock_slew.txt

# Clock arrival spread of the registers on both sides of each engine's ports
check-port-skew: $(TIMING_SESSIONS)
	@echo "timing: port register skew of $(TIMING_INPUTS) inputs"
	$(TIMING_JUDGE) port-skew --runs $(TIMING_RUN) --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) \
		--limit $(TIMING_PORT_SKEW_PS) --table $(TIMING_RUN)/port_skew.txt

# The proof of the scan inputs' multicycle path: in func and bist every
# endpoint of a scan input is a scan input of a flop whose scan enable is 0.
# Shift mode, which leaves scan_en free, must fail the same test.
check-scan-in-fanout: $(TIMING_SESSIONS)
	@echo "timing: scan input fanout of $(TIMING_INPUTS) inputs"
	$(TIMING_JUDGE) scan-in-fanout --runs $(TIMING_RUN) --modes func bist --corners $(TIMING_CORNERS) \
		--table $(TIMING_RUN)/scan_in_fanout.txt
	@echo "timing: scan input fanout in shift, which leaves scan_en free, must fail"
	@if $(TIMING_JUDGE) scan-in-fanout --runs $(TIMING_RUN) --modes shift --corners $(TIMING_CORNERS) \
		--table $(TIMING_RUN)/scan_in_fanout_shift.txt > $(TIMING_RUN)/scan_in_fanout_shift.log 2>&1; then \
		cat $(TIMING_RUN)/scan_in_fanout_shift.log; echo "timing: FAIL, the fanout test passed shift mode"; exit 1; fi
	@grep -q 'whose scan enable is X' $(TIMING_RUN)/scan_in_fanout_shift.log || \
		{ cat $(TIMING_RUN)/scan_in_fanout_shift.log; echo "timing: FAIL, shift mode failed for another reason"; exit 1; }
	@echo "timing: scan input fanout failed shift mode as it must"

timing-checks: check-flat-timing check-clock-slew check-port-skew check-scan-in-fanout

# Self-tests on the spine design: a good case that must pass, and bad cases
# that must fail
TIMING_SPINE := scripts/timing/selftest
TIMING_SELFTEST := $(TIMING_OUT)/self_test
TIMING_SPINE_CASES := good:spine_func.sdc:spine_top.v tight:spine_tight.sdc:spine_top.v \
	slew:spine_slew.sdc:spine_top.v skewed:spine_func.sdc:spine_top_skewed.v
$(foreach case,$(TIMING_SPINE_CASES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,$(TIMING_SELFTEST)/$(word 1,$(subst :, ,$(case))),func,$(corner),$(TIMING_SPINE)/$(word 2,$(subst :, ,$(case))),spine,$(TIMING_SPINE)/$(word 3,$(subst :, ,$(case))),$(TIMING_SPINE)/spine_block.v,$(TIMING_SPINE)/spine_top.spef,$(TIMING_SPINE)/spine_block.spef))))

# A block SPEF that names a pin the netlist lacks
$(TIMING_SELFTEST)/spine_block_stale.spef: $(TIMING_SPINE)/spine_block.spef
	@mkdir -p $(@D)
	sed 's/r_data0:D/r_removed:D/g' $< > $@

timing_spine_sessions = $(foreach corner,$(TIMING_CORNERS),$(TIMING_SELFTEST)/$(1)/func/$(corner)/done)

# Expect a check to fail on a bad input for the right reason: check, folder,
# what is wrong, text the failure must show, options
define timing_expect_failure
	@echo "timing self-test: $(1) on $(3) must fail"
	@if $(TIMING_JUDGE) $(1) --runs $(2) --modes func --corners $(TIMING_CORNERS) --table $(2)/$(1).txt $(5) \
		> $(2)/$(1).log 2>&1; then cat $(2)/$(1).log; echo "timing self-test: FAIL, $(1) passed $(3)"; exit 1; fi
	@cat $(2)/$(1).log
	@grep -q -- '$(4)' $(2)/$(1).log || { echo "timing self-test: FAIL, $(1) did not report '$(4)'"; exit 1; }
	@echo "timing self-test: $(1) failed on $(3) as it must"
endef

# Damage copies of the good records for one check: drop a session log, and
# add a line that no pattern reads
define timing_broken_copies
	@rm -rf $(TIMING_SELFTEST)/$(1)_missing $(TIMING_SELFTEST)/$(1)_garbled
	@cp -r $(TIMING_SELFTEST)/good $(TIMING_SELFTEST)/$(1)_missing
	@rm $(TIMING_SELFTEST)/$(1)_missing/func/fast/session.log
	@cp -r $(TIMING_SELFTEST)/good $(TIMING_SELFTEST)/$(1)_garbled
	@for record in slack clock_slew port_skew; do echo "worst slack was fine" >> $(TIMING_SELFTEST)/$(1)_garbled/func/slow/$$record.txt; done
endef

check-flat-timing-self-test: $(call timing_spine_sessions,good) $(call timing_spine_sessions,tight) $(TIMING_SELFTEST)/spine_block_stale.spef
	@echo "timing self-test: flat-timing on the good spine design must pass"
	$(TIMING_JUDGE) flat-timing --runs $(TIMING_SELFTEST)/good --modes func --corners $(TIMING_CORNERS) \
		--table $(TIMING_SELFTEST)/good/flat_timing.txt
	$(call timing_expect_failure,flat-timing,$(TIMING_SELFTEST)/tight,a 40 ps period,func slow setup: worst -)
	@echo "timing self-test: a session with a block SPEF that does not fit must fail"
	@mkdir -p $(TIMING_SELFTEST)/stale/func/slow
	@if ( $(call timing_session_command,$(TIMING_SELFTEST)/stale,func,slow,$(TIMING_SPINE)/spine_func.sdc,spine,$(TIMING_SPINE)/spine_top.v,$(TIMING_SPINE)/spine_block.v,$(TIMING_SPINE)/spine_top.spef,$(TIMING_SELFTEST)/spine_block_stale.spef) ); then \
		echo "timing self-test: FAIL, the session read a SPEF that does not fit"; exit 1; fi
	@grep -q 'does not fit the netlist' $(TIMING_SELFTEST)/stale/func/slow/session.log || \
		{ echo "timing self-test: FAIL, the session failed for another reason"; exit 1; }
	@echo "timing self-test: the session failed on a SPEF that does not fit as it must"
	$(call timing_broken_copies,flat-timing)
	$(call timing_expect_failure,flat-timing,$(TIMING_SELFTEST)/flat-timing_missing,a missing session log,session.log is missing)
	$(call timing_expect_failure,flat-timing,$(TIMING_SELFTEST)/flat-timing_garbled,an unreadable record line,unparsed line)
	@echo "timing self-test: flat-timing PASS"

check-clock-slew-self-test: $(call timing_spine_sessions,good) $(call timing_spine_sessions,slew)
	@echo "timing self-test: clock-slew on the good spine design must pass"
	$(TIMING_JUDGE) clock-slew --runs $(TIMING_SELFTEST)/good --modes func --corners $(TIMING_CORNERS) \
		--default-limit $(TIMING_SLEW_DEFAULT_PS) --table $(TIMING_SELFTEST)/good/clock_slew.txt
	$(call timing_expect_failure,clock-slew,$(TIMING_SELFTEST)/slew,an SDC limit of 3 ps,ps over 3 ps,--default-limit $(TIMING_SLEW_DEFAULT_PS))
	$(call timing_broken_copies,clock-slew)
	$(call timing_expect_failure,clock-slew,$(TIMING_SELFTEST)/clock-slew_missing,a missing session log,session.log is missing,--default-limit $(TIMING_SLEW_DEFAULT_PS))
	$(call timing_expect_failure,clock-slew,$(TIMING_SELFTEST)/clock-slew_garbled,an unreadable record line,unparsed line,--default-limit $(TIMING_SLEW_DEFAULT_PS))
	@echo "timing self-test: clock-slew PASS"

check-port-skew-self-test: $(call timing_spine_sessions,good) $(call timing_spine_sessions,skewed)
	@echo "timing self-test: port-skew on the good spine design must pass"
	$(TIMING_JUDGE) port-skew --runs $(TIMING_SELFTEST)/good --modes func --corners $(TIMING_CORNERS) \
		--limit $(TIMING_PORT_SKEW_PS) --table $(TIMING_SELFTEST)/good/port_skew.txt
	$(call timing_expect_failure,port-skew,$(TIMING_SELFTEST)/skewed,engine 1 clocked through six buffers,u_engine1: spread,--limit $(TIMING_PORT_SKEW_PS))
	$(call timing_broken_copies,port-skew)
	$(call timing_expect_failure,port-skew,$(TIMING_SELFTEST)/port-skew_missing,a missing session log,session.log is missing,--limit $(TIMING_PORT_SKEW_PS))
	$(call timing_expect_failure,port-skew,$(TIMING_SELFTEST)/port-skew_garbled,an unreadable record line,unparsed line,--limit $(TIMING_PORT_SKEW_PS))
	@echo "timing self-test: port-skew PASS"

timing-self-tests: check-flat-timing-self-test check-clock-slew-self-test check-port-skew-self-test

# Spread of each level's output paths against its hand-off timing models.
# One session per set of constraints times the level's final database at
# every corner, and the judge writes the report only when every arc of the
# models fits the level's own latest path.
MODEL_SPREAD_LEVELS := fme_engine fme_top
MODEL_SPREAD_KINDS := view func shift bist
MODEL_SPREAD_CORNERS := slow typical fast
MODEL_SPREAD_OUT ?= $(BUILD)/model_spread
MODEL_SPREAD_STA ?= openroad -exit -no_init -threads 4
MODEL_SPREAD_SCRIPTS := scripts/timing/model_spread.tcl flow/libs.tcl flow/view_constraints.tcl /opt/signoff/sdc.tcl
MODEL_SPREAD_JUDGE := scripts/timing/model_spread.py
MODEL_SPREAD_JUDGE_SOURCES := $(MODEL_SPREAD_JUDGE) scripts/liberty.py
MODEL_SPREAD_RUN ?=

# Inputs of each level. The databases and models are named by their
# absolute paths, so that make compares their dates but never starts the
# flow or the hand-off that writes them.
MODEL_SPREAD_ODB_fme_engine ?= $(abspath $(BUILD)/fme_engine/final.odb)
MODEL_SPREAD_ODB_fme_top ?= $(abspath $(BUILD)/fme_top/final.odb)
MODEL_SPREAD_SPEF_fme_engine ?= $(abspath $(BUILD)/fme_engine/final.spef)
MODEL_SPREAD_SPEF_fme_top ?= $(abspath $(BUILD)/fme_top/final.spef)
MODEL_SPREAD_MODELS_fme_engine ?= $(abspath handoff/fme_engine)
MODEL_SPREAD_MODELS_fme_top ?= $(abspath handoff/fme_top)
MODEL_SPREAD_REPORT_fme_engine ?= handoff/fme_engine/fme_engine_model_spread.txt
MODEL_SPREAD_REPORT_fme_top ?= handoff/fme_top/fme_top_model_spread.txt
MODEL_SPREAD_RUN_fme_engine ?= $(MODEL_SPREAD_RUN)
MODEL_SPREAD_RUN_fme_top ?= $(MODEL_SPREAD_RUN)
# The top reads its engines as the models that its own flow reads
MODEL_SPREAD_BLOCK_LIBS_fme_engine :=
MODEL_SPREAD_BLOCK_LIBS_fme_top := $(abspath handoff)/fme_engine_CORNER.lib
model_spread_sdc = constraints/$(1)_$(if $(filter view,$(2)),func,$(2)).sdc

# Run one session (level, kind, folder, database, SPEF, block Liberty
# pattern, SDC) under a lock, so that only one runs at a time
define model_spread_session
	@mkdir -p $(3) $(MODEL_SPREAD_OUT)
	@echo "model spread: $(1) $(2) waiting for the session lock"
	@flock $(MODEL_SPREAD_OUT)/session.lock env SPREAD_LEVEL=$(1) SPREAD_KIND=$(2) SPREAD_CORNERS="$(MODEL_SPREAD_CORNERS)" \
		SPREAD_OUT=$(3) SPREAD_ODB=$(4) SPREAD_SPEF=$(5) SPREAD_BLOCK_LIBS="$(6)" SPREAD_SDC=$(7) \
		$(MODEL_SPREAD_STA) scripts/timing/model_spread.tcl 2>&1 | tee $(3)/$(2).log | grep --line-buffered -E '^(model spread|SPREAD-ERROR)'; \
		status=$${PIPESTATUS[0]}; if [ $$status -ne 0 ] || ! grep -q 'SESSION DONE' $(3)/$(2).log; then \
		tail -n 5 $(3)/$(2).log; echo "model spread: $(1) $(2) session failed, see $(3)/$(2).log"; exit 1; fi
endef

# Judge one level's records (level, records, database, models folder,
# report, run)
define model_spread_judge
	$(PYTHON) $(MODEL_SPREAD_JUDGE) --level $(1) --records $(2) --database $(3) \
		$(foreach corner,$(MODEL_SPREAD_CORNERS),--model $(corner)=$(4)/$(1)_$(corner).lib) \
		--run "$(if $(6),run $(6),run not named)" --report $(5)
endef

define model_spread_level
$(MODEL_SPREAD_OUT)/$(1)/records/%.txt: $(MODEL_SPREAD_ODB_$(1)) $(filter-out none,$(MODEL_SPREAD_SPEF_$(1))) $(MODEL_SPREAD_SCRIPTS) \
		$(foreach kind,$(MODEL_SPREAD_KINDS),$(call model_spread_sdc,$(1),$(kind))) \
		$(foreach corner,$(MODEL_SPREAD_CORNERS),$(subst CORNER,$(corner),$(MODEL_SPREAD_BLOCK_LIBS_$(1))))
	$$(call model_spread_session,$(1),$$*,$$(@D),$(MODEL_SPREAD_ODB_$(1)),$(MODEL_SPREAD_SPEF_$(1)),$(MODEL_SPREAD_BLOCK_LIBS_$(1)),constraints/$(1)_$$(if $$(filter view,$$*),func,$$*).sdc)

# Remove the old report first, so that a failed check never leaves it behind
$(MODEL_SPREAD_REPORT_$(1)): $(foreach kind,$(MODEL_SPREAD_KINDS),$(MODEL_SPREAD_OUT)/$(1)/records/$(kind).txt) \
		$(foreach corner,$(MODEL_SPREAD_CORNERS),$(MODEL_SPREAD_MODELS_$(1))/$(1)_$(corner).lib) $(MODEL_SPREAD_JUDGE_SOURCES)
	@rm -f $$@
	$$(call model_spread_judge,$(1),$(MODEL_SPREAD_OUT)/$(1)/records,$(MODEL_SPREAD_ODB_$(1)),$(MODEL_SPREAD_MODELS_$(1)),$$@,$(MODEL_SPREAD_RUN_$(1)))

model-spread-$(1): $(MODEL_SPREAD_REPORT_$(1))
endef
$(foreach level,$(MODEL_SPREAD_LEVELS),$(eval $(call model_spread_level,$(level))))

.PHONY: model-spread model-spread-self-test $(addprefix model-spread-,$(MODEL_SPREAD_LEVELS))
model-spread: $(addprefix model-spread-,$(MODEL_SPREAD_LEVELS))

# Self-test on a small level with a scan clock mux, a scan reset mux and a
# gated scan output: its own models must pass and name its scan-only arcs,
# and each bad input must fail for its reason
MODEL_SPREAD_TEST := $(TIMING_SELFTEST)/model_spread
MODEL_SPREAD_TEST_SOURCES := scripts/timing/selftest/spread_level.v scripts/timing/selftest/spread_level_views.tcl
MODEL_SPREAD_TEST_VIEWS = SPREAD_TEST_OUT=$(MODEL_SPREAD_TEST) $(MODEL_SPREAD_STA) scripts/timing/selftest/spread_level_views.tcl

$(MODEL_SPREAD_TEST)/final.odb: $(MODEL_SPREAD_TEST_SOURCES)
	@mkdir -p $(@D)
	@echo "model spread self-test: linking the test level"
	@SPREAD_TEST_STEP=database $(MODEL_SPREAD_TEST_VIEWS) > $(@D)/database.log 2>&1 || { tail -n 5 $(@D)/database.log; exit 1; }

$(MODEL_SPREAD_TEST)/spread_level_%.lib: $(MODEL_SPREAD_TEST)/final.odb scripts/timing/selftest/spread_level_func.sdc flow/view_constraints.tcl
	@echo "model spread self-test: writing the $* model"
	@SPREAD_TEST_STEP=model SPREAD_TEST_CORNER=$* $(MODEL_SPREAD_TEST_VIEWS) > $(@D)/model_$*.log 2>&1 || { tail -n 5 $(@D)/model_$*.log; exit 1; }

$(MODEL_SPREAD_TEST)/good/%.txt: $(MODEL_SPREAD_TEST)/final.odb $(foreach mode,func shift bist,scripts/timing/selftest/spread_level_$(mode).sdc) $(MODEL_SPREAD_SCRIPTS)
	$(call model_spread_session,spread_level,$*,$(@D),$(MODEL_SPREAD_TEST)/final.odb,none,,scripts/timing/selftest/spread_level_$(if $(filter view,$*),func,$*).sdc)

# Expect the judge to fail on a bad input for the right reason: records,
# models folder, what is wrong, text the failure must show
define model_spread_expect_failure
	@echo "model spread self-test: the judge on $(3) must fail"
	@rm -f $(MODEL_SPREAD_TEST)/bad_report.txt
	@if $(call model_spread_judge,spread_level,$(1),$(MODEL_SPREAD_TEST)/final.odb,$(2),$(MODEL_SPREAD_TEST)/bad_report.txt,) \
		> $(MODEL_SPREAD_TEST)/bad.log 2>&1; then cat $(MODEL_SPREAD_TEST)/bad.log; echo "model spread self-test: FAIL, the judge passed $(3)"; exit 1; fi
	@cat $(MODEL_SPREAD_TEST)/bad.log
	@grep -q -- '$(4)' $(MODEL_SPREAD_TEST)/bad.log || { echo "model spread self-test: FAIL, the judge did not report '$(4)'"; exit 1; }
	@test ! -e $(MODEL_SPREAD_TEST)/bad_report.txt || { echo "model spread self-test: FAIL, the judge wrote a report on $(3)"; exit 1; }
	@echo "model spread self-test: the judge failed on $(3) as it must"
endef

model-spread-self-test: $(foreach kind,$(MODEL_SPREAD_KINDS),$(MODEL_SPREAD_TEST)/good/$(kind).txt) \
		$(foreach corner,$(MODEL_SPREAD_CORNERS),$(MODEL_SPREAD_TEST)/spread_level_$(corner).lib) $(MODEL_SPREAD_JUDGE_SOURCES)
	@echo "model spread self-test: the test level's own models must pass"
	@rm -f $(MODEL_SPREAD_TEST)/report.txt
	$(call model_spread_judge,spread_level,$(MODEL_SPREAD_TEST)/good,$(MODEL_SPREAD_TEST)/final.odb,$(MODEL_SPREAD_TEST),$(MODEL_SPREAD_TEST)/report.txt,)
	@for arc in '| delay | clk rise -> reg_ack | yes | no |' '| delay | reg_rst_n -> reg_ack (combinational) | yes | no |' \
		'| delay | clk rise -> scan_out | yes | no |' '| delay | scan_mode -> scan_out (combinational) | no | yes |'; do \
		grep -qF -- "$$arc" $(MODEL_SPREAD_TEST)/report.txt || { echo "model spread self-test: FAIL, the report lacks '$$arc'"; exit 1; }; done
	@echo "model spread self-test: the report names the scan-only arcs of the scan clock mux, the reset mux and the scan output"
	@rm -rf $(MODEL_SPREAD_TEST)/early $(MODEL_SPREAD_TEST)/falling $(MODEL_SPREAD_TEST)/missing $(MODEL_SPREAD_TEST)/garbled
	@mkdir -p $(MODEL_SPREAD_TEST)/early $(MODEL_SPREAD_TEST)/falling
	@cp $(MODEL_SPREAD_TEST)/spread_level_*.lib $(MODEL_SPREAD_TEST)/early/
	@cp $(MODEL_SPREAD_TEST)/spread_level_*.lib $(MODEL_SPREAD_TEST)/falling/
	@awk '/pin\("d_out"\)/ { found = 1 } found && /cell_rise/ { rise = 1 } \
		rise && /values\(/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
		text = ""; for (item = 1; item <= count; item++) text = text (item > 1 ? "," : "") sprintf("%.5f", 0.9 * value[item]); \
		sub(/"[^"]*"/, "\"" text "\""); found = 0; rise = 0 } { print }' \
		$(MODEL_SPREAD_TEST)/spread_level_fast.lib > $(MODEL_SPREAD_TEST)/early/spread_level_fast.lib
	@sed '0,/timing_type : rising_edge;/s//timing_type : falling_edge;/' $(MODEL_SPREAD_TEST)/spread_level_fast.lib \
		> $(MODEL_SPREAD_TEST)/falling/spread_level_fast.lib
	$(call model_spread_expect_failure,$(MODEL_SPREAD_TEST)/good,$(MODEL_SPREAD_TEST)/early,a fast model whose d_out arc is 10% early,ps earlier than the level)
	$(call model_spread_expect_failure,$(MODEL_SPREAD_TEST)/good,$(MODEL_SPREAD_TEST)/falling,a fast model whose d_out arc is on the falling edge,that the model lacks)
	@cp -r $(MODEL_SPREAD_TEST)/good $(MODEL_SPREAD_TEST)/missing
	@rm $(MODEL_SPREAD_TEST)/missing/shift.txt
	@cp -r $(MODEL_SPREAD_TEST)/good $(MODEL_SPREAD_TEST)/garbled
	@sed -i '/^DONE/i the latest arrival was fine' $(MODEL_SPREAD_TEST)/garbled/func.txt
	$(call model_spread_expect_failure,$(MODEL_SPREAD_TEST)/missing,$(MODEL_SPREAD_TEST),records without the shift session,shift.txt is missing)
	$(call model_spread_expect_failure,$(MODEL_SPREAD_TEST)/garbled,$(MODEL_SPREAD_TEST),records with a line that no pattern reads,unparsed line)
	@echo "model spread self-test: PASS"
