# Own sign-off checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECK_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/pwc/base
CHECK_DATABASE ?= $(CHECK_RESULTS)/6_final.odb
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_LOGS ?= $(CHECKS_ROOT)/build/flow/logs/asap7/pwc/base
CHECK_PLATFORM ?= $(CHECKS_ROOT)/build/flow/platform/asap7
CHECK_WORK ?= $(CHECKS_ROOT)/build/checks
CHECK_THREADS := 3
# parasitics of the sign-off run, when there is one
CHECK_SPEF_DIR ?= $(CHECKS_ROOT)/build/signoff/pwc/parasitics
PYTHON_EXE ?= python3
CHECK_EDIT ?=
CHECK_REPLACE ?=

# The modes and their constraints come from the signoff configuration.
CHECK_MODES ?= $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(CHECKS_ROOT)/signoff/pwc.toml", "rb"))["mode"]; print(" ".join(mode["name"] + ":" + ",".join(mode["sdc"]) for mode in modes))')

OWN_CHECKS = check-outline check-clock-tree check-grid-share check-vt-share check-gds-layers check-scan-shift check-reset-xcheck

.PHONY: own-checks $(OWN_CHECKS)

# run every own check, and fail when any fails
# With -k each check runs after a failed one, and make names every check that failed.
own-checks:
	$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/signoff/checks.mk -j1 -k $(OWN_CHECKS)
	@echo "own checks passed"

# outline, utilization, macros, pins and scan chains of the final layout
check-outline:
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_DATABASE) CHECK_CONFIG=$(CHECKS_ROOT)/flow/config.mk \
		CHECK_METRICS=$(CHECK_LOGS)/2_1_floorplan.json CHECK_EDIT=$(CHECK_EDIT) \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# insertion delay and clock slew at every corner and mode
check-clock-tree:
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_DATABASE) CHECK_PLATFORM=$(CHECK_PLATFORM) \
		CHECK_WORK=$(CHECK_WORK)/clock_tree CHECK_THREADS=$(CHECK_THREADS) CHECK_MODES="$(CHECK_MODES)" \
		CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) \
		CHECK_EDIT=$(CHECK_EDIT) openroad -no_splash -exit scripts/check_clock_tree.tcl

# power grid share of the M6 and M7 tracks
check-grid-share:
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_DATABASE) CHECK_EDIT=$(CHECK_EDIT) \
		openroad -no_splash -exit scripts/check_grid_share.tcl

# SLVT share of the standard cells
check-vt-share:
	cd $(CHECKS_ROOT) && CHECK_ODB=$(CHECK_DATABASE) CHECK_EDIT=$(CHECK_EDIT) \
		openroad -no_splash -exit scripts/check_vt_share.tcl

# no shape on M8, M9, V7 or V8
check-gds-layers:
	cd $(CHECKS_ROOT) && $(PYTHON_EXE) scripts/check_gds_layers.py $(CHECK_GDS) \
		$(CHECK_PLATFORM)/KLayout/asap7.lyt $(CHECK_PLATFORM)/KLayout/asap7.lyp

# shift through every scan chain of the netlist
check-scan-shift:
	cd $(CHECKS_ROOT) && SCAN_ODB=$(CHECK_DATABASE) SCAN_WORK=$(CHECK_WORK)/scan_shift \
		SCAN_PLATFORM=$(FLOW_HOME)/platforms/asap7 SCAN_EDIT=$(CHECK_EDIT) scripts/scan_shift/run.sh

# no unknown control output after both resets
check-reset-xcheck:
	cd $(CHECKS_ROOT) && XCHECK_WORK=$(CHECK_WORK)/reset_xcheck XCHECK_REPLACE="$(CHECK_REPLACE)" \
		scripts/reset_xcheck/run.sh
