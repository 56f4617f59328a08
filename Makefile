FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base

WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/malanga_tof/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/malanga_tof/$(VARIANT)
MODES = func bist shift

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts timing eco check-floorplan ci-flow ci ci-function ci-early clean

# STAGES
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# REPORTS
timing: place
	for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_7_timing_$$mode \
	    MALANGA_STAGE=3_place MALANGA_MODE=$$mode || exit 1; \
	done

check-floorplan:
	mkdir -p $(LOGS)
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(LOGS)/check_floorplan.log \
	  $(CURDIR)/scripts/check_floorplan.tcl

# ECO
# One repair round on a placed database: make eco ECO_FROM=3_place [ECO_EDITS=file.tcl]
ECO_FROM ?= 3_place
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$(ECO_FROM) \
	  MALANGA_ECO_FROM=$(ECO_FROM) $(if $(ECO_EDITS),MALANGA_ECO_EDITS=$(abspath $(ECO_EDITS)))

# CI
# The flow stops after global placement. It fails on a name that matches nothing, an
# unconstrained endpoint, an illegal macro, an unconnected supply or a floorplan miss.
ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci.tcl RUN_LOG_NAME_STEM=3_3_ci_$$mode MALANGA_MODE=$$mode || exit 1; \
	  ! grep -E "not found|no valid objects" $(LOGS)/3_3_ci_$$mode.log || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# The function checks and the placed flow run side by side.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-early

ci-function:
	signoff run signoff/malanga_tof.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: ci-flow
	signoff run signoff/malanga_tof.toml --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early

# OWN CHECKS AND MODELS
include scripts/checks.mk
include scripts/scan.mk
include model/murphi/model.mk

clean:
	rm -rf $(WORK)/*/ihp-sg13g2/malanga_tof/$(VARIANT)
