# ECO AFTER ROUTING
# The routed and filled database is repaired against extracted parasitics (electrical limits,
# hold, and in the second round setup by sizing, with ECO_SETUP_MARGIN); the changed nets are
# routed again globally, and every signal net in detail from its guide. That takes as long as the detailed route itself, so
# the stage is not part of make finish.
# The first round (5_4_eco) times the nets that it adds from their placement, and a buffer
# whose net then routes round an SRAM row is not seen until the round's own extraction
# (run R22: 430 fF on one sg13g2_buf_1, setup -2.371 ns). With ECO_ROUNDS=2 a
# second round (5_5_eco2) repairs the first's result against that extraction and routes
# again. With ECO_ROUNDS=3 (the default) a third round (5_6_eco3) mends only hold and the
# limits on the second's extraction, with a hold margin of 0.06 ns and no setup sizing: in run
# R49 the second round's reroute took one SRAM data input from +0.043 ns of hold (its own
# estimate, margin 0.03 ns) to -0.011 ns at the slow corner, and sign-off's slack failed on it.
# The last round's result takes the place of 5_route.odb, which the finishing stages read,
# so they rerun while routing does not (the copy is made when a round's database is made:
# after a change of ECO_ROUNDS alone, remove 5_route.odb's copy by hand). 5_3_fillcell.odb
# stays as routed.
ECO_ROUNDS ?= 3
ECO_SCRIPTS = flow/eco_route.tcl flow/eco_limits.tcl flow/extract.tcl flow/guides.tcl flow/clock_pins.tcl \
  flow/clock_trim.tcl flow/clock_balance.tcl flow/clock_power.tcl
ifeq ($(ECO_ROUNDS),1)
ECO_ROUTE = $(RESULTS)/5_4_eco.odb
else ifeq ($(ECO_ROUNDS),2)
ECO_ROUTE = $(RESULTS)/5_5_eco2.odb
else
ECO_ROUTE = $(RESULTS)/5_6_eco3.odb
endif

.PHONY: eco-route
eco-route: route $(ECO_ROUTE)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(if $(filter 1,$(ECO_ROUNDS)),cp $@ $(RESULTS)/5_route.odb)

$(RESULTS)/5_5_eco2.odb: $(RESULTS)/5_4_eco.odb $(ECO_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	  ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco2 ECO_ROUTED_PARASITICS=5_4_eco_final
	$(if $(filter 2,$(ECO_ROUNDS)),cp $@ $(RESULTS)/5_route.odb)

$(RESULTS)/5_6_eco3.odb: $(RESULTS)/5_5_eco2.odb $(ECO_SCRIPTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco3 \
	  ECO_INPUT=5_5_eco2 ECO_OUTPUT=5_6_eco3 ECO_ROUTED_PARASITICS=5_5_eco2_final ECO_SETUP=0 ECO_HOLD_MARGIN=0.06
	cp $@ $(RESULTS)/5_route.odb
