# Hand-off views of both levels

HANDOFF_DIR ?= handoff
HANDOFF_LEVELS := fme_engine fme_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
HANDOFF_SOURCE_fme_engine ?= $(BUILD)/fme_engine
HANDOFF_SOURCE_fme_top ?= $(BUILD)/fme_top
HANDOFF_RUN ?=
HANDOFF_RUN_fme_engine ?= $(HANDOFF_RUN)
HANDOFF_RUN_fme_top ?= $(HANDOFF_RUN)
HANDOFF_LOGS ?= $(BUILD)/handoff_views/logs
HANDOFF_OPENROAD ?= openroad -exit -no_init -threads 4
HANDOFF_REPORTS ?= $(BUILD)/signoff/fme_engine/report.json $(BUILD)/signoff/fme_top/report.json
HANDOFF_SCRIPT := scripts/handoff_views.py

# Name the final databases by their absolute paths. Make then compares
# their dates but never starts the flow that writes them, which may be
# running in another shell.
handoff_source = $(abspath $(HANDOFF_SOURCE_$(1)))

# The top's models read the engine's views as handed off for its own flow
HANDOFF_READS_fme_engine :=
HANDOFF_READS_fme_top := $(abspath handoff/fme_engine.lef $(foreach corner,$(HANDOFF_CORNERS),handoff/fme_engine_$(corner).lib))

handoff_views = $(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds.gz .v.gz _pg.v.gz .spef.gz $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
	$(call handoff_views,$(1))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Zip a file (the argument) without its name and date, so that it repeats
# byte for byte
define handoff_zip
	@mkdir -p $(@D)
	@echo "handoff: zipping $(1) into $@"
	@gzip -n -c $(1) > $@
endef

# Write the views of one corner (level, corner). The sessions take a lock,
# so that only one runs at a time.
define handoff_session
	@echo "handoff: $(1) views at the $(2) corner"
	@BLOCK=$(1) OUT=$(HANDOFF_SOURCE_$(1)) CORNER=$(2) VIEWS=$(HANDOFF_DIR)/$(1) WORK=$(HANDOFF_LOGS)/$(1) \
		flock $(HANDOFF_LOGS)/session.lock $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)/views_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/$(1)/views_$(2).log; echo "handoff: $(1) $(2) session failed, see $(HANDOFF_LOGS)/$(1)/views_$(2).log"; exit 1; }
	@grep -h '^FLOW-' $(HANDOFF_LOGS)/$(1)/views_$(2).log
endef

# Files of one level. They are written again when the content of what they
# are made from changes, read from a stamp of its checksums, not when its
# dates do: a build copied with its dates, or a checkout that writes the
# views with the time of the checkout, would otherwise leave old views
# that look newer than the database (run 051).
handoff_inputs = $(addprefix $(call handoff_source,$(1))/,final.gds final.v final_pg.v final.spef final.odb) \
	flow/handoff_views.tcl flow/view_constraints.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(HANDOFF_READS_$(1))

define handoff_level
$(HANDOFF_LOGS)/$(1).hash: $(call handoff_inputs,$(1)) FORCE
	$$(stamp)

$(HANDOFF_DIR)/$(1)/$(1).gds.gz: $(HANDOFF_LOGS)/$(1).hash
	$$(call handoff_zip,$(call handoff_source,$(1))/final.gds)
$(HANDOFF_DIR)/$(1)/$(1).v.gz: $(HANDOFF_LOGS)/$(1).hash
	$$(call handoff_zip,$(call handoff_source,$(1))/final.v)
$(HANDOFF_DIR)/$(1)/$(1)_pg.v.gz: $(HANDOFF_LOGS)/$(1).hash
	$$(call handoff_zip,$(call handoff_source,$(1))/final_pg.v)
$(HANDOFF_DIR)/$(1)/$(1).spef.gz: $(HANDOFF_LOGS)/$(1).hash
	$$(call handoff_zip,$(call handoff_source,$(1))/final.spef)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_LOGS)/$(1).hash
	@mkdir -p $$(@D)
	@echo "handoff: copying constraints/$(1)_$$*.sdc into $$@"
	@( echo "# Copied by 'make handoff-views' from constraints/$(1)_$$*.sdc"; cat constraints/$(1)_$$*.sdc ) > $$@

$(call handoff_views,$(1)) &: $(HANDOFF_LOGS)/$(1).hash
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	@rm -f $(call handoff_views,$(1))
	$(call handoff_session,$(1),slow)
	$(call handoff_session,$(1),typical)
	$(call handoff_session,$(1),fast)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff-views handoff-readme handoff-views-run handoff-views-self-test

# Write the views, check them and list them in the README, which is removed
# first so that a failed check never leaves an old one behind
handoff-views: handoff-views-run handoff-views-self-test $(HANDOFF_FILES)
	@rm -f $(HANDOFF_DIR)/README.md
	$(PYTHON) $(HANDOFF_SCRIPT) --dir $(HANDOFF_DIR) --constraints constraints --readme \
		$(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF_RUN_$(level))) \
		--commit=$$(git rev-parse HEAD) $(addprefix --report ,$(HANDOFF_REPORTS))

# Write the README again from a checkout, where the gzipped GDS and SPEF are
# not: their rows, and the commit and checks of each file that is unchanged,
# come from the README before it
handoff-readme: handoff-views-run handoff-views-self-test
	@mkdir -p $(BUILD)
	cp $(HANDOFF_DIR)/README.md $(BUILD)/handoff_readme_before.md
	$(PYTHON) $(HANDOFF_SCRIPT) --dir $(HANDOFF_DIR) --constraints constraints --readme \
		$(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF_RUN_$(level))) \
		--commit=$$(git rev-parse HEAD) --previous $(BUILD)/handoff_readme_before.md

# Stop before any work when a level has no run to name in the README
handoff-views-run:
	@$(foreach level,$(HANDOFF_LEVELS),test -n "$(HANDOFF_RUN_$(level))" || { echo "handoff: FAIL, no run for $(level): set HANDOFF_RUN=NNN or HANDOFF_RUN_$(level)=NNN"; exit 1; };)

handoff-views-self-test:
	$(PYTHON) $(HANDOFF_SCRIPT) --self-test
