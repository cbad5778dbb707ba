# Clock tree report and picture

CLOCK_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLOCK_WORK_HOME ?= $(CLOCK_SOURCE)/build/flow
CLOCK_ODB ?= $(CLOCK_WORK_HOME)/results/asap7/pwc/base/4_cts.odb
CLOCK_PLATFORM ?= $(CLOCK_WORK_HOME)/platform/asap7
CLOCK_STEM = $(basename $(notdir $(CLOCK_ODB)))
CLOCK_REPORT ?= $(CLOCK_WORK_HOME)/reports/clock_$(CLOCK_STEM).txt
CLOCK_SDC ?= constraints/pwc_func.sdc constraints/pwc_scan.sdc
CLOCK_SPEF ?=
CLOCK_THREADS ?= 2
CLOCK_IMAGE ?= $(CLOCK_WORK_HOME)/$(CLOCK_STEM)_tree.png

.PHONY: clock-report tree-image

# report the clock tree at SS, TT and FF
# CLOCK_SPEF names a folder of SS.spef, TT.spef and FF.spef to read instead of extracting.
clock-report:
	mkdir -p $(dir $(CLOCK_REPORT))
	cd $(CLOCK_SOURCE) && CLOCK_ODB=$(CLOCK_ODB) CLOCK_PLATFORM=$(CLOCK_PLATFORM) CLOCK_SDC="$(CLOCK_SDC)" \
		CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK=$(CLOCK_WORK_HOME)/clock_report/$(CLOCK_STEM) \
		CLOCK_REPORT=$(CLOCK_REPORT) CLOCK_THREADS=$(CLOCK_THREADS) \
		openroad -no_splash -exit scripts/clock_report.tcl

# draw the clock tree with a flyline from each driver to its loads
tree-image:
	cd $(CLOCK_SOURCE) && CLOCK_ODB=$(CLOCK_ODB) CLOCK_PLATFORM=$(CLOCK_PLATFORM) CLOCK_SDC="$(CLOCK_SDC)" \
		CLOCK_BOXES=$(CLOCK_WORK_HOME)/$(CLOCK_STEM)_tree.boxes \
		openroad -no_splash -threads $(CLOCK_THREADS) -exit flow/tree_image.tcl
	CLOCK_BOXES=$(CLOCK_WORK_HOME)/$(CLOCK_STEM)_tree.boxes CLOCK_IMAGE=$(CLOCK_IMAGE) \
		klayout -zz -r $(CLOCK_SOURCE)/flow/tree_image.py
