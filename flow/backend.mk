# Andijan-LSU flow from the clock tree to GDS
# Stamped by content like the stages through placement, and run with the same environment.

# Settings by stage
CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
HOLD_MARGIN_PS ?= 10
# Global route repairs hold to a wider margin than the tree: on run 11 the worst hold path read +10.0 ps at global
# route and +0.49 ps on the extracted routed wires, so the estimate there was about 9.5 ps too kind.
GRT_HOLD_MARGIN_PS ?= 15
# The ECO stage repairs every endpoint whose extracted slack lies below its margin, not only below zero. The
# implementation plan derives both margins (Timing budgets, Closure margins).
ECO_HOLD_MARGIN_PS ?= 8
ECO_SETUP_MARGIN_PS ?= 12
GRT_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15
ROUTE_END_ITERATION ?= 64

BACKEND_ENV = $(FLOW_ENV) CTS_BUFFERS="$(CTS_BUFFERS)" HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	GRT_HOLD_MARGIN_PS=$(GRT_HOLD_MARGIN_PS) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)" ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)
BACKEND_SCRIPTS := $(FLOW_ROOT)/flow/scripts

.PHONY: cts grt route eco clock-slew leakage final gds netlist routed-image

# Clock tree, with setup and hold repair on the propagated clocks
$(FLOW_STAMPS)/cts.sha: FORCE $(FLOW_BUILD)/4_place.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/4_place.odb $(SDC_FILES) $(STAGE_SCRIPTS) $(BACKEND_SCRIPTS)/cts.tcl,$(CTS_BUFFERS) $(HOLD_MARGIN_PS) threads $(CTS_THREADS))

$(FLOW_BUILD)/5_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(BACKEND_ENV) FLOW_THREADS=$(CTS_THREADS) $(OPENROAD_RUN) $(BACKEND_SCRIPTS)/cts.tcl > $(FLOW_LOGS)/5_cts.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_cts.log; exit 1; }
	@cat $(FLOW_REPORTS)/cts_tns.txt
	-PLATFORM_DIR=$(KIT_DIR) $(FLOW_ROOT)/scripts/report_clock_skew.tcl $@ > $(FLOW_REPORTS)/cts_clock_skew.txt 2>&1
	@grep -E "^clock_skew: (req|resp|l2|ahb|macro|clk reg|PASS|FAIL)" $(FLOW_REPORTS)/cts_clock_skew.txt

cts: $(FLOW_BUILD)/5_cts.odb

# Global route with repair on its parasitics
$(FLOW_STAMPS)/grt.sha: FORCE $(FLOW_BUILD)/5_cts.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/5_cts.odb $(SDC_FILES) $(STAGE_SCRIPTS) $(BACKEND_SCRIPTS)/grt.tcl,$(GRT_ADJUSTMENTS) $(GRT_HOLD_MARGIN_PS) threads $(GRT_THREADS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(BACKEND_ENV) FLOW_THREADS=$(GRT_THREADS) $(OPENROAD_RUN) $(BACKEND_SCRIPTS)/grt.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1; }
	@cat $(FLOW_REPORTS)/grt_tns.txt

grt: $(FLOW_BUILD)/5_1_grt.odb

# Detailed route
$(FLOW_STAMPS)/route.sha: FORCE $(FLOW_BUILD)/5_1_grt.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/5_1_grt.odb $(STAGE_SCRIPTS) $(BACKEND_SCRIPTS)/route.tcl,$(ROUTE_END_ITERATION) threads $(ROUTE_THREADS))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_STAMPS)/route.sha
	$(BACKEND_ENV) FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD_RUN) $(BACKEND_SCRIPTS)/route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_2_route.log; exit 1; }
	@grep -E "^route:" $(FLOW_LOGS)/5_2_route.log

route: $(FLOW_BUILD)/5_2_route.odb

# Timing and electrical ECO on the extracted routed database, one corner a session, a copy when nothing fails
ECO_SCRIPTS := $(BACKEND_SCRIPTS)/eco.sh $(BACKEND_SCRIPTS)/eco_extract.tcl $(BACKEND_SCRIPTS)/eco.tcl \
	$(BACKEND_SCRIPTS)/eco_route.tcl $(BACKEND_SCRIPTS)/corner_timing.tcl
MODE_SDC_FILES := $(SDC_FILES) $(FLOW_ROOT)/flow/sdc/shift.sdc

$(FLOW_STAMPS)/eco.sha: FORCE $(FLOW_BUILD)/5_2_route.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/5_2_route.odb $(MODE_SDC_FILES) $(STAGE_SCRIPTS) $(ECO_SCRIPTS),$(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ROUTE_END_ITERATION) threads $(ECO_THREADS))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_STAMPS)/eco.sha
	$(BACKEND_ENV) FLOW_THREADS=$(ECO_THREADS) $(BACKEND_SCRIPTS)/eco.sh > $(FLOW_LOGS)/5_3_eco.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_3_eco.log; rm -f $@; exit 1; }
	@grep -E "^eco:" $(FLOW_LOGS)/5_3_eco.log

eco: $(FLOW_BUILD)/5_3_eco.odb

# Clock-pin slew at the typical corner, against the command's limit. The flow's typical session on the ECO's
# parasitics reads the command's figure exactly (60.69 ps on run 14's worst pin), so drivers are swapped from 57 ps.
CLOCK_SLEW_LIMIT_PS ?= 60
CLOCK_SLEW_TARGET_PS ?= 57

$(FLOW_STAMPS)/clock_slew.sha: FORCE $(FLOW_BUILD)/5_3_eco.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco_out.spef $(FLOW_ROOT)/flow/sdc/func.sdc \
		$(BACKEND_SCRIPTS)/clock_slew.tcl,$(CLOCK_SLEW_LIMIT_PS) $(CLOCK_SLEW_TARGET_PS) threads $(ECO_THREADS))

$(FLOW_BUILD)/5_4_clock.odb: $(FLOW_STAMPS)/clock_slew.sha
	$(BACKEND_ENV) FLOW_THREADS=$(ECO_THREADS) TIMING_SDC=$(FLOW_ROOT)/flow/sdc/func.sdc \
		TIMING_DB=$(FLOW_BUILD)/5_3_eco.odb TIMING_SPEF=$(FLOW_BUILD)/5_3_eco_out.spef \
		CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CLOCK_SLEW_TARGET_PS=$(CLOCK_SLEW_TARGET_PS) \
		$(OPENROAD_RUN) $(BACKEND_SCRIPTS)/clock_slew.tcl > $(FLOW_LOGS)/5_4_clock.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_4_clock.log; rm -f $@; exit 1; }
	@grep -E "^clock_slew:" $(FLOW_LOGS)/5_4_clock.log

clock-slew: $(FLOW_BUILD)/5_4_clock.odb

# Leakage recovery: cells with slack above the margins take their slower Vt twin, which has the same footprint and
# needs no new wires, in batches of LEAKAGE_BATCH from the highest slack down. The result is verified at SS, FF and
# the typical corner, and the stage writes no database when a margin is broken. The search keeps 20 ps of setup at
# SS, 8 ps above the ECO's margin, so that a later metal ECO still has room above the closure target; a database
# that starts below it keeps its start's worst slack. The verification holds the ECO's margins.
LEAKAGE_BATCH ?= 1000
LEAKAGE_SETUP_MARGIN_PS ?= 20
LEAKAGE_SCRIPTS := $(BACKEND_SCRIPTS)/leakage.sh $(BACKEND_SCRIPTS)/leakage.tcl $(BACKEND_SCRIPTS)/corner_timing.tcl \
	$(BACKEND_SCRIPTS)/timing_kit.sh

$(FLOW_STAMPS)/leakage.sha: FORCE $(FLOW_BUILD)/5_4_clock.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/5_4_clock.odb $(FLOW_BUILD)/5_3_eco_out.spef $(MODE_SDC_FILES) $(LEAKAGE_SCRIPTS),$(LEAKAGE_SETUP_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(CLOCK_SLEW_LIMIT_PS) $(LEAKAGE_BATCH) threads $(ECO_THREADS))

$(FLOW_BUILD)/5_5_leakage.odb: $(FLOW_STAMPS)/leakage.sha
	$(BACKEND_ENV) FLOW_THREADS=$(ECO_THREADS) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) LEAKAGE_BATCH=$(LEAKAGE_BATCH) \
		LEAKAGE_SETUP_MARGIN_PS=$(LEAKAGE_SETUP_MARGIN_PS) \
		$(BACKEND_SCRIPTS)/leakage.sh > $(FLOW_LOGS)/5_5_leakage.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_5_leakage.log; rm -f $@; exit 1; }
	@grep -E "^leakage:" $(FLOW_LOGS)/5_5_leakage.log

leakage: $(FLOW_BUILD)/5_5_leakage.odb

# Fill, supply ties, final database, DEF, netlist and extracted parasitics, then the timing of each corner and mode
FINAL_CHECKS := ss:func ss:shift ff:func ff:shift

$(FLOW_STAMPS)/final.sha: FORCE $(FLOW_BUILD)/5_5_leakage.odb
	$(call content_stamp,$@,$(FLOW_BUILD)/5_5_leakage.odb $(MODE_SDC_FILES) $(STAGE_SCRIPTS) $(BACKEND_SCRIPTS)/final.tcl \
		$(BACKEND_SCRIPTS)/final_timing.tcl $(BACKEND_SCRIPTS)/corner_timing.tcl $(BACKEND_SCRIPTS)/timing_kit.sh,threads $(FINAL_THREADS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/final.sha
	$(BACKEND_ENV) FLOW_THREADS=$(FINAL_THREADS) $(OPENROAD_RUN) $(BACKEND_SCRIPTS)/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/6_final.log; rm -f $@; exit 1; }
	@rm -f $(FLOW_REPORTS)/final_tns.txt
	$(BACKEND_SCRIPTS)/timing_kit.sh $(KIT_DIR) $(FLOW_BUILD)/timing_kit || { rm -f $@; exit 1; }
	@for check in $(FINAL_CHECKS); do \
		corner=$${check%:*}; mode=$${check#*:}; log=$(FLOW_LOGS)/6_final_$${mode}_$$corner.log; \
		$(BACKEND_ENV) PLATFORM_DIR=$(FLOW_BUILD)/timing_kit FLOW_THREADS=$(FINAL_THREADS) TIMING_CORNER=$$corner TIMING_SDC=$(FLOW_ROOT)/flow/sdc/$$mode.sdc \
			TIMING_DB=$@ TIMING_SPEF=$(FLOW_BUILD)/6_final.spef $(OPENROAD_RUN) $(BACKEND_SCRIPTS)/final_timing.tcl > $$log 2>&1 \
			|| { tail -20 $$log; rm -f $@; exit 1; }; \
		grep -E "^final:" $$log >> $(FLOW_REPORTS)/final_tns.txt || { echo "flow: no timing line in $$log"; rm -f $@; exit 1; }; \
	done
	@cat $(FLOW_REPORTS)/final_tns.txt

final: $(FLOW_BUILD)/6_final.odb

netlist: $(FLOW_BUILD)/6_final.odb
	@test -s $(FLOW_BUILD)/6_final.v || { echo "flow: no netlist beside $<"; exit 1; }

# GDS streamed from the final DEF with the kit's layer map, cells kept as instances
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(BACKEND_SCRIPTS)/stream_gds.py
	PLATFORM_DIR=$(KIT_DIR) FINAL_DEF=$(FLOW_BUILD)/6_final.def FINAL_GDS=$@ \
		$(PYTHON_EXE) $(BACKEND_SCRIPTS)/stream_gds.py > $(FLOW_LOGS)/6_gds.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@grep -E "^stream:" $(FLOW_LOGS)/6_gds.log

gds: $(FLOW_BUILD)/6_final.gds

# Routed layout picture, reduced to 32 colours and committed as runs/routed.png, with no date in it so that the
# same database gives the same file
ROUTED_IMAGE_WIDTH ?= 1200
routed-image: $(FLOW_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) RESULT_DIR=$(FLOW_BUILD) FLOW_THREADS=2 \
		IMAGE_FILE=$(FLOW_REPORTS)/routed_full.png IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) \
		$(OPENROAD_RUN) $(BACKEND_SCRIPTS)/routed_image.tcl > $(FLOW_LOGS)/6_image.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/6_image.log; exit 1; }
	convert $(FLOW_REPORTS)/routed_full.png -colors 32 -define png:exclude-chunks=date,time,bKGD \
		-set comment "Generated by make routed-image from the final database" $(FLOW_ROOT)/runs/routed.png
	@ls -l $(FLOW_ROOT)/runs/routed.png
