# DESIGN
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = malanga_tof
export DESIGN_NICKNAME = malanga_tof
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# The SDC files find their shared parts here. SDC_FILE is gone by the later stages,
# so the hooks that read the constraints again use MALANGA_SDC.
export MALANGA_CONSTRAINTS = $(PROJECT_DIR)/constraints
export MALANGA_SDC = $(SDC_FILE)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# SYNTHESIS
# Yosys maps against the slow corner, where the 8.51 ns period has to close. The area
# script still maps for delay. With -noabc, Yosys skips its own quick ABC pass, which
# the mapping run replaces anyway.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Die 3:1 at 52% of (cells with their scan flops + SRAMs) over the core, from the synthesised area.
export DIE_AREA = 0 0 3833.28 1277.64
export CORE_AREA = 4.8 7.56 3828.48 1270.08
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# The layer RC of sign-off's extraction replaces the platform's before each repair.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rc.tcl
# MERGE_REGION=1 moves the merge's one-cycle loop together after global placement (runs R17
# and R19: global routing then overflowed beside the window, so it is off).
export MERGE_REGION ?= 0
export MERGE_REGION_DENSITY ?= 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# HEAD_QUEUE_LIFT=1 moves head-queue registers out of the link band after global placement
# (run R12: global routing then did not converge).
export HEAD_QUEUE_LIFT ?= 0
export PRE_RESIZE_TCL = $(FLOW_DIR)/capture.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. CLOCK_TRUNK=1 builds the scripted core
# clock trunk ahead of the tree builder (run R06), which balanced worse than its own tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export PRE_CTS_TCL = $(FLOW_DIR)/$(if $(CLOCK_TRUNK),clock_trunk.tcl,clock_gates.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Early clock pins are aligned to this window below the latest register (none skips it).
# CLOCK_DELAYS_BEHIND_GATES=1 moves the builder's delay buffers from ahead of the clock
# gates to behind their drivers, with CLOCK_DELAY_CELL for all but the last of each chain.
export CLOCK_EARLY_WINDOW ?= 0.42
export CLOCK_DELAYS_BEHIND_GATES ?= 1
export CLOCK_DELAY_CELL ?= sg13g2_buf_2
# A clock load whose route round the SRAMs would run longer than this (um) moves to a net on its
# own side of the row, or behind a buffer in the gap that the route takes (none skips both).
# Off by default: with the head queue of 3d158cd it took setup at global routing from -0.24 to
# -0.50 ns (run R31 against its copy with the step, together with the buffer-chain step).
# CLOCK_WIRE_LENGTH bounds the clock wires once more after the alignment (um).
export CLOCK_CROSSING_LIMIT ?= none
export CLOCK_WIRE_LENGTH ?= 600

# ROUTING
# Layer adjustments and the diodes at the SRAM edges go in just before global routing. Repair
# runs again on the global routes, which see the detours around the SRAM rows.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_end.tcl
export DETAILED_ROUTE_END_ITERATION = 30

# FINISHING
# Decap cells break M1.b in the kit's deck, so only plain fill is placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
