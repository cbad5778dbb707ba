# Hold ECO targets

.PHONY: eco eco-report

# repair slew, capacitance and hold on the routed database, route the changed nets and place the filler cells
# The default flow leaves the ECO out (config.mk).
ECO_HOOKS = PRE_FILLCELL_TCL=$(FLOW_SOURCE)/hooks/eco.tcl POST_FILLCELL_TCL=$(FLOW_SOURCE)/hooks/eco_check.tcl

eco: stack
	$(FLOW_MAKE) $(ECO_HOOKS) do-5_3_fillcell do-5_route do-5_route.sdc

# print the figures of the last ECO
eco-report:
	grep '^eco: ' $(FLOW_LOGS)/5_3_fillcell.log
