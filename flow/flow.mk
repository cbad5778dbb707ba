# Flow targets

FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(abspath $(FLOW_SOURCE)/../build/flow)
FLOW_PLATFORM = $(FLOW_WORK)/platform/asap7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pwc/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pwc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pwc/base
FLOW_TECH_LEF = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
# Runs repeat exactly only at one thread count, so the count is fixed here.
FLOW_THREADS := 8

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets DONT_USE_CELLS itself,
# so the full list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(FLOW_WORK) PLATFORM_DIR=$(FLOW_PLATFORM) \
	NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" TMPDIR=/tmp

.PHONY: stack synth floorplan place place-report grt-correlation-session cts global-route route final ci-flow ci-check place-image final-image \
	check-floorplan

# derive the seven-layer stack from the installed kit
stack: $(FLOW_PLATFORM)/stack.txt

$(FLOW_PLATFORM)/stack.txt: $(FLOW_SOURCE)/stack.py
	python3 $(FLOW_SOURCE)/stack.py --out $(FLOW_PLATFORM) --top M7

# synthesize
synth: stack
	$(FLOW_MAKE) synth

# floorplan, macros, taps and power grid
floorplan: stack
	$(FLOW_MAKE) floorplan

# global and detailed placement
place: stack
	$(FLOW_MAKE) place

# clock tree and timing repair
cts: stack
	$(FLOW_MAKE) cts

# global routing
global-route: stack
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb

# global and detailed routing, the ECO on the routed database and filler cells
route: stack
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory -f $(FLOW_SOURCE)/flow.mk $(FLOW_RESULTS)/5_route.odb

include $(FLOW_SOURCE)/eco.mk

# repair slew, capacitance and hold on the routed database, then place the filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory -f $(FLOW_SOURCE)/flow.mk eco

# final report and GDS
final: route
	$(FLOW_MAKE) finish

# timing and area of the placed design
place-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/report_place.tcl RUN_LOG_NAME_STEM=report_place

# one timing session of the study of global route's estimate against the routed extraction
# scripts/grt_correlation.sh sets its CORR_ variables.
grt-correlation-session:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/../scripts/grt_correlation.tcl RUN_LOG_NAME_STEM=$(CORR_LOG)

# CI flow through global placement and its checks
ci-flow: stack
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(FLOW_SOURCE)/flow.mk ci-check

# check constraints, macros and supplies on the placed database
ci-check:
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SOURCE)/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_EDIT=$(CHECK_EDIT)

# picture of the placed layout
place-image:
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_BOXES=$(FLOW_WORK)/3_place.boxes \
		openroad -no_splash -exit $(FLOW_SOURCE)/image.tcl
	IMAGE_BOXES=$(FLOW_WORK)/3_place.boxes IMAGE_PNG=$(FLOW_WORK)/3_place.png klayout -zz -r $(FLOW_SOURCE)/image.py

# picture of the final layout
final-image:
	IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE_BOXES=$(FLOW_WORK)/6_final.boxes \
		openroad -no_splash -exit $(FLOW_SOURCE)/image.tcl
	IMAGE_BOXES=$(FLOW_WORK)/6_final.boxes IMAGE_PNG=$(FLOW_WORK)/6_final.png klayout -zz -r $(FLOW_SOURCE)/image.py

# hold the placed design and the flow settings to the floorplan and scan targets
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	CHECK_ODB=$(FLOORPLAN_ODB) CHECK_CONFIG=$(FLOW_SOURCE)/config.mk \
		CHECK_METRICS=$(FLOW_LOGS)/2_1_floorplan.json CHECK_EDIT=$(CHECK_EDIT) \
		openroad -no_splash -exit $(FLOW_SOURCE)/../scripts/check_floorplan.tcl
