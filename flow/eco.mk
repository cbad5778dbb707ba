# Hold ECO targets

.PHONY: eco eco-report

# repair hold on the routed database again, then route the changed nets and place the filler cells
eco: stack
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# print the figures of the last ECO
eco-report:
	grep '^eco: ' $(FLOW_LOGS)/5_3_fillcell.log
