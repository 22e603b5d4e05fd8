# Andijan-LSU flow through placement
# Each stage depends on its inputs by content: a stamp holds the sha256 of its files and settings, and is rewritten
# only when that changes.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build/andijan_lsu
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
KIT_DIR := $(FLOW_ROOT)/build/kit/asap7
ORFS_RESULTS := $(FLOW_ROOT)/build/orfs/results/asap7/andijan_lsu/base
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Thread count of each stage, pinned for this machine (15 cores, 48 GB). A stage repeats exactly only at a fixed
# count, so each count is part of its stage's stamp and is printed in its log: a database built at another count is
# not the release database. Detailed routing at 12 threads peaked at about 20 GB in run 11; two routers and an ECO
# session side by side ran out of memory in run 10, so one flow runs at a time, and 3 cores stay for simulations.
SYNTH_THREADS := 1
FLOORPLAN_THREADS := 12
PLACE_THREADS := 12
CTS_THREADS := 12
GRT_THREADS := 12
ROUTE_THREADS := 12
ECO_THREADS := 12
FINAL_THREADS := 12

# Settings by stage
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PLACE_DENSITY ?= 0.60
SCAN_PLACEHOLDER ?= 0

RTL_FILES := $(FLOW_ROOT)/rtl/lsu_pkg.sv $(filter-out %/lsu_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
SDC_FILES := $(FLOW_ROOT)/flow/sdc/flow.sdc $(FLOW_ROOT)/flow/sdc/func.sdc
STAGE_SCRIPTS := $(FLOW_ROOT)/flow/scripts/libraries.tcl $(FLOW_ROOT)/flow/scripts/design_setup.tcl

FLOW_ENV := PLATFORM_DIR=$(KIT_DIR) SYNTH_NETLIST=$(FLOW_BUILD)/1_synth.v FLOW_SDC=$(FLOW_ROOT)/flow/sdc/flow.sdc \
	REPORT_DIR=$(FLOW_REPORTS) RESULT_DIR=$(FLOW_BUILD) \
	PLACE_DENSITY=$(PLACE_DENSITY) SCAN_PLACEHOLDER=$(SCAN_PLACEHOLDER)
OPENROAD_RUN := openroad -exit -no_init

# Rewrite a stamp only when the hash of its files and settings changes
# $(1): stamp, $(2): files, $(3): settings
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|$(FLOW_ROOT)/||'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

.PHONY: kit synth floorplan pdn place ci-flow FORCE
FORCE:

# Kit
$(FLOW_STAMPS)/kit.sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(FLOW_ROOT)/scripts/kit_setup.sh | sed 's|$(FLOW_ROOT)/||'; ls -lR $(FLOW_HOME)/platforms/asap7; } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(KIT_DIR)/SOURCE ]; then rm $@.new; else mv $@.new $@; fi

$(KIT_DIR)/SOURCE: $(FLOW_STAMPS)/kit.sha
	$(FLOW_ROOT)/scripts/kit_setup.sh

kit: $(KIT_DIR)/SOURCE

# Synthesis
$(FLOW_STAMPS)/synth.sha: FORCE $(KIT_DIR)/SOURCE
	$(call content_stamp,$@,$(RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(KIT_DIR)/SOURCE,$(SYNTH_DONT_USE) threads $(SYNTH_THREADS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha $(KIT_DIR)/SOURCE
	@mkdir -p $(FLOW_LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk clean_synth > /dev/null
	echo "threads: $(SYNTH_THREADS)" > $(FLOW_LOGS)/1_synth.log
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk NUM_CORES=$(SYNTH_THREADS) \
		"DONT_USE_CELLS=$(SYNTH_DONT_USE)" $(ORFS_RESULTS)/1_2_yosys.v >> $(FLOW_LOGS)/1_synth.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_ROOT)/build/orfs/reports/asap7/andijan_lsu/base/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt 2>/dev/null || true

synth: $(FLOW_BUILD)/1_synth.v

# Floorplan, scan swap included
$(FLOW_STAMPS)/floorplan.sha: FORCE $(FLOW_BUILD)/1_synth.v
	$(call content_stamp,$@,$(FLOW_BUILD)/1_synth.v $(STAGE_SCRIPTS) $(FLOW_ROOT)/flow/scripts/scan_swap.tcl \
		$(FLOW_ROOT)/flow/scripts/floorplan.tcl,threads $(FLOORPLAN_THREADS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(FLOW_ENV) FLOW_THREADS=$(FLOORPLAN_THREADS) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+.*(not found|matches nothing|no such)" $(FLOW_LOGS)/2_floorplan.log \
		|| { echo "flow: the SDC names an object that does not exist"; rm -f $@; exit 1; }
	@grep -E "^(scan|floorplan):" $(FLOW_LOGS)/2_floorplan.log

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# Power grid
$(FLOW_STAMPS)/pdn.sha: FORCE $(FLOW_BUILD)/2_floorplan.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_ROOT)/flow/scripts/libraries.tcl $(FLOW_ROOT)/flow/scripts/pdn.tcl,threads $(FLOORPLAN_THREADS))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(FLOW_ENV) FLOW_THREADS=$(FLOORPLAN_THREADS) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/pdn.tcl > $(FLOW_LOGS)/3_pdn.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/3_pdn.log; exit 1; }
	@grep -E "PSM-0040|^pdn:" $(FLOW_LOGS)/3_pdn.log

pdn: $(FLOW_BUILD)/3_pdn.odb

# Placement: global, scan stitching, repair and legalization
PLACE_INPUTS = $(FLOW_BUILD)/3_pdn.odb $(SDC_FILES) $(STAGE_SCRIPTS) $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl \
	$(FLOW_ROOT)/flow/scripts/spare_cells.tcl $(FLOW_ROOT)/flow/scripts/place.tcl

$(FLOW_STAMPS)/place.sha: FORCE $(FLOW_BUILD)/3_pdn.odb
	$(call content_stamp,$@,$(PLACE_INPUTS),$(PLACE_DENSITY) $(SCAN_PLACEHOLDER) threads $(PLACE_THREADS))

$(FLOW_BUILD)/4_place.odb: $(FLOW_STAMPS)/place.sha
	$(FLOW_ENV) FLOW_THREADS=$(PLACE_THREADS) $(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/place.tcl > $(FLOW_LOGS)/4_place.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/4_place.log; exit 1; }
	@cat $(FLOW_REPORTS)/place_wns.txt $(FLOW_REPORTS)/place_tns.txt

place: $(FLOW_BUILD)/4_place.odb

# CI: synthesis through global placement, then the constraint, macro, pin and scan checks on that database.
# check_setup runs on the functional and flow constraints; in shift, OpenSTA passes no edge through a clock gate
# whose SE is held at 1, so its gated registers would read as unclocked there.
ci-flow: $(FLOW_BUILD)/3_pdn.odb
	$(FLOW_ENV) FLOW_THREADS=$(PLACE_THREADS) STOP_AFTER_GLOBAL=1 $(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/place.tcl > $(FLOW_LOGS)/4_gpl.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/4_gpl.log; exit 1; }
	@for sdc in func flow shift; do \
		$(FLOW_ENV) FLOW_THREADS=$(PLACE_THREADS) FLOW_DB=$(FLOW_BUILD)/4_gpl.odb MODE_SDC=$(FLOW_ROOT)/flow/sdc/$$sdc.sdc CHECK_SETUP=$$([ $$sdc = shift ] && echo 0 || echo 1) \
			$(OPENROAD_RUN) $(FLOW_ROOT)/flow/scripts/check_constraints.tcl > $(FLOW_LOGS)/check_$$sdc.log 2>&1; \
		status=$$?; grep -E "^constraints:" $(FLOW_LOGS)/check_$$sdc.log; \
		if grep -E "WARNING STA-[0-9]+.*(not found|matches nothing)" $(FLOW_LOGS)/check_$$sdc.log; then \
			echo "flow: $$sdc.sdc names an object that does not exist"; exit 1; fi; \
		[ $$status -eq 0 ] || { tail -5 $(FLOW_LOGS)/check_$$sdc.log; exit 1; }; \
	done
	$(FLOW_ENV) FLOW_THREADS=$(PLACE_THREADS) FLOW_DB=$(FLOW_BUILD)/4_gpl.odb $(OPENROAD_RUN) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Layout picture of the placed block, committed as runs/placed.png
PYTHON_EXE ?= python3
.PHONY: placed-image
placed-image: $(FLOW_BUILD)/4_place.odb
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/layout_image.py $(FLOW_REPORTS)/place_boxes.txt $(FLOW_ROOT)/runs/placed.png
