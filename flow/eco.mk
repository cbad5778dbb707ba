# Hold ECO targets

.PHONY: eco eco-report

# repair slew, capacitance and hold on the routed database, route the changed nets and place the filler cells
# make route runs it once detailed routing is done.
ECO_HOOKS = PRE_FILLCELL_TCL=$(FLOW_SOURCE)/hooks/eco.tcl POST_FILLCELL_TCL=$(FLOW_SOURCE)/hooks/eco_check.tcl
ECO_UNREACHABLE = $(FLOW_RESULTS)/5_3_eco_unreachable.txt
ECO_ROUNDS = 3

# run the ECO again from the routed database while each round names a new pin without access points
# A round that stops on such a pin records its net, and the next round, in a new session, routes
# that net from scratch. A round that fails otherwise, or names no new net, ends the loop.
eco: stack
	rm -f $(ECO_UNREACHABLE)
	for round in $$(seq $(ECO_ROUNDS)); do \
		echo "eco: round $$round"; \
		known=$$(cat $(ECO_UNREACHABLE) 2>/dev/null | wc -l); \
		if $(FLOW_MAKE) $(ECO_HOOKS) do-5_3_fillcell; then break; fi; \
		cp $(FLOW_LOGS)/5_3_fillcell.log $(FLOW_LOGS)/5_3_fillcell_round$$round.log; \
		if [ $$(cat $(ECO_UNREACHABLE) 2>/dev/null | wc -l) -eq $$known ] || [ $$round -eq $(ECO_ROUNDS) ]; then \
			exit 1; \
		fi; \
	done
	$(FLOW_MAKE) do-5_route do-5_route.sdc

# print the figures of the last ECO
eco-report:
	grep '^eco: ' $(FLOW_LOGS)/5_3_fillcell.log
