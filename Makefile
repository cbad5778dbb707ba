# Zipaquira-PWC build

SIGNOFF_CONFIG = signoff/pwc.toml
SIGNOFF_THREADS := 8
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: all bench ci ci-signoff ci-early ci-floorplan signoff

all: place

include flow/flow.mk
include flow/views.mk
include flow/clock.mk
include signoff/checks.mk
include model/model.mk

# run the bench through signoff
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(CI_CHECKS) --out build/signoff/bench

# run the checks of continuous integration
ci: ci-signoff ci-flow ci-early ci-floorplan

ci-signoff:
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

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) ; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-views || status=1; \
	exit $$status
