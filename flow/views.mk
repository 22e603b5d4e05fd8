# Andijan-LSU hand-off views

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_WORK := $(FLOW_ROOT)/build/views

# Final database and its GDS, or another routed pair given on the command line
HANDOFF_DB ?= $(FLOW_BUILD)/6_final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/6_final.gds
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
VIEWS_THREADS ?= 4

VIEWS_ENV = PLATFORM_DIR=$(KIT_DIR) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(HANDOFF_DIR) \
	VIEWS_THREADS=$(VIEWS_THREADS)
LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/andijan_lsu,.lef .v _pg.v)
HANDOFF_FILES := $(HANDOFF_DIR)/andijan_lsu.odb $(HANDOFF_DIR)/andijan_lsu.gds $(LAYOUT_VIEWS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/andijan_lsu_$(corner).spef $(HANDOFF_DIR)/andijan_lsu_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/andijan_lsu_$(mode).sdc) $(HANDOFF_DIR)/kit_setup.sh

.PHONY: handoff

# Abstract and netlists
$(FLOW_STAMPS)/views.sha: FORCE $(HANDOFF_DB)
	$(call content_stamp,$@,$(HANDOFF_DB) $(FLOW_ROOT)/flow/scripts/views.tcl,)

$(LAYOUT_VIEWS) &: $(FLOW_STAMPS)/views.sha
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(VIEWS_ENV) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/views.log; rm -f $(LAYOUT_VIEWS); exit 1; }
	@grep -E "^views:" $(HANDOFF_WORK)/views.log

# Functional constraints for the timing model, without input drivers
$(HANDOFF_WORK)/func_model.sdc: $(FLOW_ROOT)/flow/sdc/func.sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { echo "views: $@ still sets a driver"; rm -f $@; exit 1; }

# Parasitics and timing model, one corner to a session
$(FLOW_STAMPS)/timing_views.sha: FORCE $(HANDOFF_DB)
	$(call content_stamp,$@,$(HANDOFF_DB) $(FLOW_ROOT)/flow/scripts/timing_views.tcl $(KIT_DIR)/SOURCE,)

$(HANDOFF_DIR)/andijan_lsu_%.spef $(HANDOFF_DIR)/andijan_lsu_%.lib: $(FLOW_STAMPS)/timing_views.sha $(HANDOFF_WORK)/func_model.sdc
	@mkdir -p $(HANDOFF_DIR)
	$(VIEWS_ENV) VIEW_CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc \
		$(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/timing_views.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/timing_$*.log; rm -f $(HANDOFF_DIR)/andijan_lsu_$*.spef $(HANDOFF_DIR)/andijan_lsu_$*.lib; exit 1; }
	@grep -E "^(views:|worst slack)" $(HANDOFF_WORK)/timing_$*.log

# Constraints of each mode, layout, database and kit set-up, as copies
$(HANDOFF_DIR)/andijan_lsu_%.sdc: $(FLOW_ROOT)/flow/sdc/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/andijan_lsu.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/andijan_lsu.odb: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kit_setup.sh: $(FLOW_ROOT)/scripts/kit_setup.sh
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Every view, each present and not empty
handoff: $(HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "handoff: $$(basename $$file) is missing or empty"; exit 1; }; done
	@cd $(HANDOFF_DIR) && ls -l $(notdir $^)
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR)"
