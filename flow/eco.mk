# ECO AFTER ROUTING
# The routed and filled database is repaired against extracted parasitics (electrical limits,
# hold, and setup when ECO_SETUP is 1); the changed nets are routed again globally, and every
# signal net in detail from its guide. That takes as long as the detailed route itself, so
# the stage is not part of make finish.
# The result takes the place of 5_route.odb, which the finishing stages read, so they rerun
# while routing does not. 5_3_fillcell.odb stays as routed.
ECO_ROUTE = $(RESULTS)/5_4_eco.odb

.PHONY: eco-route
eco-route: route $(ECO_ROUTE)

$(ECO_ROUTE): $(RESULTS)/5_3_fillcell.odb flow/eco_route.tcl flow/extract.tcl flow/guides.tcl flow/clock_pins.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
