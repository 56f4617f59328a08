FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base

WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/malanga_tof/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/malanga_tof/$(VARIANT)
MODES = func bist shift

# ORFS's own rules are not safe in parallel (its stage SDC files are side products),
# so it runs serially even when make ci runs the checks side by side.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt route finish views timing clock-check eco check-floorplan signoff ci-flow ci \
  ci-function ci-early picture layout-image clean

# STAGES
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global routing is judged on its own before detailed routing starts.
grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# HAND-OFF VIEWS
# Built from the final database of the variant, which make finish leaves. The netlist keeps
# the antenna diodes that the extracted nets run through. Parasitics are extracted once with
# the kit's nominal rules, as sign-off does, and each corner scales the capacitance.
VIEWS = build/views
VIEW_CORNERS = slow typ fast
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
corner_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(2).lib)
LIBERTY_slow = $(call corner_liberty,slow_1p08V_125C,slow_1p08V_125C)
LIBERTY_typ = $(call corner_liberty,typ_1p20V_25C,typ_1p20V_25C)
LIBERTY_fast = $(call corner_liberty,fast_1p32V_m40C,fast_1p32V_m55C)
CAPACITANCE_slow = 1.12
CAPACITANCE_typ = 1
CAPACITANCE_fast = 0.88
VIEW_FILES = $(addprefix $(VIEWS)/malanga_tof,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),_$(mode).sdc))
VIEW_CONSTRAINTS = $(addprefix constraints/,clocks.sdc ports.sdc crossings.sdc)
VIEW_SESSION = MALANGA_CONSTRAINTS=$(CURDIR)/constraints VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS)/work \
  VIEWS_ODB=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: views-read views-table decap-drc

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/work/model_$(corner).lib $(VIEWS)/work/ports_$(corner).txt)

# Each corner's timing model is written in a session of its own, because with several
# corners loaded the fast model gets the slow corner's clock-to-output delays.
views: $(VIEW_FILES)

$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds:
	@echo "VIEWS FAIL: $@ is missing, run make finish first"; exit 1

$(VIEWS)/malanga_tof.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/malanga_tof.lef $(VIEWS)/malanga_tof.v $(VIEWS)/work/nominal.spef &: $(RESULTS)/6_final.odb scripts/views_extract.tcl
	mkdir -p $(VIEWS)/work
	VIEWS_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	  $(VIEW_SESSION) scripts/views_extract.tcl > $(VIEWS)/work/extract.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/work/extract.log; exit 1; }

$(VIEWS)/malanga_tof_%.spef: $(VIEWS)/work/nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAPACITANCE_$*) PF/' $< > $@.part
	grep -q '^\*C_UNIT $(CAPACITANCE_$*) PF$$' $@.part
	mv $@.part $@

# The written setup and hold arcs carry no derate, while the chip's derates reach the
# model's delay arcs only. Each input's setup and hold arc therefore takes the difference
# between the block's own slack and the model's, both with the functional constraints.
$(VIEWS)/work/model_%.lib: $(VIEWS)/malanga_tof_%.spef scripts/views_model.tcl constraints/func.sdc $(VIEW_CONSTRAINTS)
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(LIBERTY_$*)" VIEWS_SPEF=$< \
	  $(VIEW_SESSION) scripts/views_model.tcl > $(VIEWS)/work/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/work/model_$*.log; exit 1; }

$(VIEWS)/work/ports_%.txt: $(VIEWS)/malanga_tof.v $(VIEWS)/malanga_tof_%.spef scripts/read_ports.tcl constraints/func.sdc $(VIEW_CONSTRAINTS)
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(LIBERTY_$*)" VIEWS_NETLIST=$(VIEWS)/malanga_tof.v VIEWS_SPEF=$(VIEWS)/malanga_tof_$*.spef \
	  VIEWS_PORT_TIMING=$@ MALANGA_CONSTRAINTS=$(CURDIR)/constraints \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/read_ports.tcl > $(VIEWS)/work/ports_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/work/ports_$*.log; exit 1; }

$(VIEWS)/malanga_tof_%.lib: $(VIEWS)/work/model_%.lib $(VIEWS)/work/ports_%.txt scripts/read_model.tcl scripts/model_offsets.py
	VIEWS_CORNER=$* VIEWS_LIBERTY="$(LIBERTY_$*)" VIEWS_MODEL=$< VIEWS_PORT_TIMING=$(VIEWS)/work/ports_$*.txt \
	  VIEWS_WORK=$(VIEWS)/work VIEWS_TOLERANCE=0 VIEWS_OFFSETS=$(VIEWS)/work/offsets_$*.txt MALANGA_CONSTRAINTS=$(CURDIR)/constraints \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/read_model.tcl > $(VIEWS)/work/offsets_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/work/offsets_$*.log; exit 1; }
	$${PYTHON_EXE:-python3} scripts/model_offsets.py $< $(VIEWS)/work/offsets_$*.txt $@

# The written SDC holds the reference pins chosen at the slow corner.
$(VIEWS)/malanga_tof_%.sdc: $(VIEWS)/malanga_tof_slow.spef scripts/views_sdc.tcl constraints/%.sdc $(VIEW_CONSTRAINTS)
	VIEWS_MODE=$* VIEWS_LIBERTY="$(LIBERTY_slow)" VIEWS_SPEF=$< \
	  $(VIEW_SESSION) scripts/views_sdc.tcl > $(VIEWS)/work/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/work/sdc_$*.log; exit 1; }

# Every view is read once in a fresh session, as the chip will read it.
VIEWS_TOLERANCE ?= 0.05
views-read:
	VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) bash scripts/read_views $(VIEWS)

# The pin table of the integration notes, from the LEF that views-read listed.
views-table:
	$${PYTHON_EXE:-python3} scripts/pin_table.py $(VIEWS)/read/pins.txt doc/integration.rst

# DECAP TEST
# Both decap cells of the kit, abutted to every cell type of the final netlist in two
# flipped rows, with plain fill of the same width as the baseline, through the kit's
# Metal1 rules. The views' netlist gives the cell types.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
decap-drc: $(VIEWS)/malanga_tof.v
	mkdir -p build/decap
	$${PYTHON_EXE:-python3} scripts/decap_rows.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $< build/decap/decap_test.gds
	klayout -b -r $(KIT_DRC) -rd input=$(CURDIR)/build/decap/decap_test.gds -rd topcell=decap_test \
	  -rd report=$(CURDIR)/build/decap/decap_test.lyrdb -rd tables=metal1 -rd run_mode=flat -rd threads=1 \
	  -rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true \
	  > build/decap/drc.log 2>&1
	$${PYTHON_EXE:-python3} scripts/decap_rows.py report build/decap/decap_test.lyrdb build/decap/decap_test.gds.tests

# REPORTS
# Timing of a saved stage in every mode: make timing TIMING_STAGE=4_cts
TIMING_STAGE ?= 3_place
timing: $(if $(filter 3_place,$(TIMING_STAGE)),place)
	for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing_$$mode \
	    MALANGA_STAGE=$(TIMING_STAGE) MALANGA_MODE=$$mode || exit 1; \
	done

# A routed stage is read with the sign-off run's extracted SPEF: make clock-check CLOCK_SPEF=folder
CLOCK_STAGE ?= 6_final
CLOCK_SPEF ?=
clock-check:
	bash scripts/clock_check $(RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_SPEF)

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

# SIGN-OFF
# A clean rebuild to GDS with the ECO stage on the routed database, then sign-off and the
# own checks on the final netlist and GDS. The own checks run beside sign-off, except the
# clock check, which reads sign-off's parasitics. Every check runs even after one has
# failed, and the target fails if any did or if either group did not reach its end.
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_GDS = $(RESULTS)/6_final.gds
CHECKS = build/signoff_checks
.PHONY: signoff-run signoff-own
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory finish
	rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory -k -j2 signoff-run signoff-own || true
	failed="$$(cat $(CHECKS)/failed 2>/dev/null)"; \
	for group in run own; do [ -f $(CHECKS)/$$group.done ] || failed="$$failed $$group-unfinished"; done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAIL:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASS"

signoff-run:
	signoff run signoff/malanga_tof.toml -D variant=$(VARIANT) --record --out build/signoff_full \
	  || echo -n " signoff" >> $(CHECKS)/failed
	$(MAKE) --no-print-directory clock-check CLOCK_STAGE=6_final CLOCK_SPEF=build/signoff_full/parasitics \
	  || echo -n " clock-check" >> $(CHECKS)/failed
	touch $(CHECKS)/run.done

signoff-own:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST) || echo -n " scan-shift" >> $(CHECKS)/failed
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(FINAL_NETLIST) || echo -n " xprop-netlist" >> $(CHECKS)/failed
	$(MAKE) --no-print-directory gating NETLIST=$(FINAL_NETLIST) || echo -n " gating" >> $(CHECKS)/failed
	$(MAKE) --no-print-directory topmetal2 GDS=$(FINAL_GDS) || echo -n " topmetal2" >> $(CHECKS)/failed
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb \
	  || echo -n " check-floorplan" >> $(CHECKS)/failed
	$(MAKE) --no-print-directory power-workloads NETLIST=$(FINAL_NETLIST) ODB=$(RESULTS)/6_final.odb \
	  SPEF=$(RESULTS)/6_final.spef || echo -n " power-workloads" >> $(CHECKS)/failed
	touch $(CHECKS)/own.done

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
include scripts/power.mk
include scripts/formal.mk
include model/murphi/model.mk
include flow/eco.mk

clean:
	rm -rf $(WORK)/*/ihp-sg13g2/malanga_tof/$(VARIANT)

# LAYOUT PICTURES
# doc/layout.png is drawn from the final GDS with the kit's layer colours, and
# doc/placed.png from the placed database.
layout-image:
	$${PYTHON_EXE:-python3} scripts/layout_image.py $(FINAL_GDS) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp doc/layout.png

PICTURE_STAGE ?= 3_place
picture:
	mkdir -p build/picture
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=build/picture/boxes.txt \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/picture/boxes.log
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/picture/boxes.txt doc/placed.png
