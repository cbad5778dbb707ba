# Zipaquira-PWC build

SIGNOFF_CONFIG = signoff/pwc.toml
SIGNOFF_THREADS := 8
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: all bench ci ci-signoff ci-early ci-floorplan signoff signoff-command dep-probe power-causes period-paths grt-correlation rtl-equiv

all: place

include flow/flow.mk
include flow/views.mk
include flow/clock.mk
include signoff/checks.mk
include model/model.mk

# run the bench through signoff
# The sign-off configuration names the stack's rules file at every corner, so the stack comes first.
bench: stack
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(CI_CHECKS) --out build/signoff/bench

# count the dependency drain's figures on the workload and first-use runs
dep-probe:
	scripts/dep_probe.sh . build/dep_probe

# break the sign-off run's power down by cause
# Sign-off adds 2.4 mW for each data macro, 2.0 for each tag macro and 1.2 for the dependency macro.
POWER_ADDED_MW = 24.4

power-causes:
	mkdir -p build/checks
	CAUSES_ODB=build/signoff/pwc/layout/final.odb CAUSES_OUT=build/checks/power_causes.tsv \
		openroad -no_splash -exit scripts/power_causes.tcl
	python3 scripts/power_causes.py build/checks/power_causes.tsv build/signoff/pwc/power/instances.tsv $(POWER_ADDED_MW)

# time a stage's database at another core period and group its setup paths by class
# PERIOD_STAGE is place, tree or final, PERIOD_MODE func or shift; the final stage needs make signoff first.
PERIOD_PS ?= 1176
PERIOD_STAGE ?= final
PERIOD_MODE ?= func
PERIOD_SLACK_PS ?= 0

period-paths:
	PERIOD_PS=$(PERIOD_PS) PERIOD_STAGE=$(PERIOD_STAGE) PERIOD_MODE=$(PERIOD_MODE) PERIOD_SLACK_PS=$(PERIOD_SLACK_PS) \
		scripts/period_paths.sh

# compare global route's estimate with the routed extraction on global route's worst setup paths
grt-correlation:
	scripts/grt_correlation.sh

# prove release 1.4's tracker and this checkout's drain choice equal to release 1.3's RTL
# The proof runs on the tracker of e359124 (release 1.4), taken from git, because this checkout's
# tracker holds 32 walks and offers round robin, so it differs from release 1.3's by design.
RTL_EQUIV_TRACKER = build/rtl_equiv/tracker_e359124.sv

rtl-equiv:
	mkdir -p build/rtl_equiv
	git show e359124:rtl/pwc_tracker.sv > $(RTL_EQUIV_TRACKER)
	scripts/rtl_equiv.sh 8b753d9 build/rtl_equiv $(RTL_EQUIV_TRACKER)

# run the checks of continuous integration
ci: ci-signoff ci-flow ci-early ci-floorplan

ci-signoff: stack
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(CI_CHECKS) --out build/signoff/ci

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Macros and halos are only legal after detailed placement, so the floorplan check reads that database.
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan

# build to GDS, run every sign-off check and the own checks
# SIGNOFF_RECORD=--record also writes the run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

# The steps run in order, each whether or not the one before failed, and make fails if any did.
# The line that calls make calls nothing else, so make -n prints the sign-off command and runs none.
signoff: final
	$(MAKE) --no-print-directory -j1 -k signoff-command own-checks signoff-views

# run the sign-off command on the built layout
signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)
