# Hand-off views

VIEWS_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_ROOT := $(abspath $(VIEWS_SOURCE)/..)
VIEWS_RESULTS ?= $(VIEWS_ROOT)/build/flow/results/asap7/pwc/base
VIEWS_PLATFORM ?= $(VIEWS_ROOT)/build/flow/platform/asap7
VIEWS_PARASITICS ?= $(VIEWS_ROOT)/build/signoff/pwc/parasitics
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_CHECK_WORK ?= $(VIEWS_ROOT)/build/checks/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS = SS TT FF
CHECK_EDIT ?=
PYTHON_EXE ?= python3

# The modes and their constraints come from the signoff configuration.
VIEWS_MODES := $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(VIEWS_ROOT)/signoff/pwc.toml", "rb"))["mode"]; print(" ".join(mode["name"] + ":" + ",".join(mode["sdc"]) for mode in modes))')
VIEWS_MODE_NAMES = $(foreach mode,$(VIEWS_MODES),$(firstword $(subst :, ,$(mode))))
VIEWS_FUNC_SDC = $(subst $(comma), ,$(word 2,$(subst :, ,$(filter func:%,$(VIEWS_MODES)))))
comma := ,

VIEWS_TIME = /usr/bin/time -f "views: $@ took %e s"
VIEWS_OPENROAD = openroad -no_splash -threads 1 -exit
VIEWS_NETLIST = $(VIEWS_OUT)/netlist/pwc.v
VIEWS_SESSION = VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_NETLIST=$(VIEWS_NETLIST)

# Pattern targets stay off the phony list, since make seeks no pattern rule for a phony target.
.PHONY: views views-all views-gds views-abstract views-stack check-views signoff-views

# build every hand-off view from the final database
views:
	@rm -rf $(VIEWS_OUT)
	@mkdir -p $(VIEWS_OUT)
	$(VIEWS_TIME) $(MAKE) --no-print-directory -j $(VIEWS_THREADS) -f $(VIEWS_SOURCE)/views.mk views-all \
		VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
		VIEWS_OUT=$(VIEWS_OUT)
	@du -sh $(VIEWS_OUT)/* | sed 's/^/views: /'

views-all: views-gds views-abstract $(addprefix views-liberty-,$(VIEWS_CORNERS)) \
	$(addprefix views-sdc-,$(VIEWS_MODE_NAMES)) views-stack

# copy the final GDS, with the layer map that it was streamed with, and hold it to the seven layers
views-gds:
	@mkdir -p $(VIEWS_OUT)/gds
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/gds/pwc.gds
	cp $(VIEWS_PLATFORM)/KLayout/asap7.lyt $(VIEWS_PLATFORM)/KLayout/asap7.lyp $(VIEWS_OUT)/gds/
	$(VIEWS_TIME) $(PYTHON_EXE) $(VIEWS_ROOT)/scripts/check_gds_layers.py $(VIEWS_OUT)/gds/pwc.gds \
		$(VIEWS_OUT)/gds/asap7.lyt $(VIEWS_OUT)/gds/asap7.lyp

# write the abstract and both netlists
views-abstract:
	@mkdir -p $(VIEWS_OUT)/lef $(VIEWS_OUT)/netlist
	$(VIEWS_TIME) env VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS_OUT)/lef/pwc.lef \
		VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PHYSICAL_NETLIST=$(VIEWS_OUT)/netlist/pwc_physical.v \
		$(VIEWS_OPENROAD) $(VIEWS_SOURCE)/views/abstract.tcl

# Sign-off extracts the parasitics that it times, so its files are handed over unchanged.
# ASAP7 has one set of extraction rules, so the three corners hold the same extraction.
views-spef-%:
	@mkdir -p $(VIEWS_OUT)/spef
	@test -s $(VIEWS_PARASITICS)/$*.spef || \
		{ echo "views: FAIL no $(VIEWS_PARASITICS)/$*.spef; run the sign-off parasitics first"; exit 1; }
	cp $(VIEWS_PARASITICS)/$*.spef $(VIEWS_OUT)/spef/pwc_$*.spef

# write the timing view of each corner in a session of its own
# The view leaves the inputs' driving cells out, since a parent drives the pins with its own cells.
views-liberty-%: views-abstract views-spef-%
	@mkdir -p $(VIEWS_OUT)/lib
	$(VIEWS_TIME) env $(VIEWS_SESSION) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/spef/pwc_$*.spef \
		VIEWS_SDC="$(VIEWS_FUNC_SDC)" VIEWS_DRIVE=none VIEWS_LIBERTY=$(VIEWS_OUT)/lib/pwc_$*.lib VIEWS_SDC_OUT= \
		$(VIEWS_OPENROAD) $(VIEWS_SOURCE)/views/timing.tcl > $(VIEWS_OUT)/lib/pwc_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_OUT)/lib/pwc_$*.log; exit 1; }
	@grep '^views:\|^tns\|^wns' $(VIEWS_OUT)/lib/pwc_$*.log

# write the constraints of each mode as sign-off reads them, at the slow corner
views-sdc-%: views-abstract views-spef-SS
	@mkdir -p $(VIEWS_OUT)/sdc
	$(VIEWS_TIME) env $(VIEWS_SESSION) VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS_OUT)/spef/pwc_SS.spef \
		VIEWS_SDC="$(subst $(comma), ,$(word 2,$(subst :, ,$(filter $*:%,$(VIEWS_MODES)))))" \
		VIEWS_LIBERTY= VIEWS_SDC_OUT=$(VIEWS_OUT)/sdc/pwc_$*.sdc \
		$(VIEWS_OPENROAD) $(VIEWS_SOURCE)/views/timing.tcl > $(VIEWS_OUT)/sdc/pwc_$*.log 2>&1 || \
		{ tail -20 $(VIEWS_OUT)/sdc/pwc_$*.log; exit 1; }
	@grep '^views:\|^tns\|^wns' $(VIEWS_OUT)/sdc/pwc_$*.log

# copy the seven-layer stack that the flow derived
views-stack:
	@mkdir -p $(VIEWS_OUT)/stack/lef
	cp $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_OUT)/stack/lef/
	cp $(VIEWS_PLATFORM)/setRC.tcl $(VIEWS_PLATFORM)/rcx_patterns.rules $(VIEWS_PLATFORM)/config.mk \
		$(VIEWS_PLATFORM)/stack.txt $(VIEWS_OUT)/stack/
	cp $(VIEWS_PLATFORM)/openRoad/make_tracks.tcl $(VIEWS_OUT)/stack/
	cp $(VIEWS_ROOT)/flow/stack.py $(VIEWS_OUT)/stack/

# read every view back with the tool that consumes it
check-views:
	cd $(VIEWS_ROOT) && $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_OUT) --platform $(VIEWS_PLATFORM) \
		--work $(VIEWS_CHECK_WORK) --threads $(VIEWS_THREADS) $(if $(CHECK_EDIT),--edit $(CHECK_EDIT))

# build the views and read them back, for the end of a sign-off run
# Sign-off writes the parasitics that the views take, so this follows the sign-off command.
signoff-views: views
	$(MAKE) --no-print-directory -f $(VIEWS_SOURCE)/views.mk check-views
