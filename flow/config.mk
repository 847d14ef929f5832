# ORFS configuration of rosarno_drx (ihp-sg13g2), read by the flow's Makefile
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = rosarno_drx
export DESIGN_NICKNAME = rosarno_drx
export PLATFORM        = ihp-sg13g2

# design
# A development run may name its own sources on the command line.
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc
export DRX_SDC_FILE  = $(SDC_FILE)

# The test inputs stay free in the flow, so that scan paths get hold repair.
export TEST_INPUTS_FREE = 1

# macros
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# corners
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# Synthesis maps against the slow corner, where the clock is judged.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY        = 0.60
# The parser and both trackers are placed globally without their nets to
# the FIFO side, which are connected again afterwards.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/unit_guide.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_gp.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
# The detailed placement optimizer moves cells off the die beside an SRAM in
# R270 (improve_placement, DPL-0201), so it stays off.
export ENABLE_DPO           = 0

# clock tree and repair
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 100
export HOLD_SLACK_MARGIN    = 0.03
# The placement and global-route estimates read long nets low (run r11: a
# path that met setup after the tree had -0.24 ns at global route; run r12:
# +0.11 ns at global route and -0.18 ns extracted), so setup is repaired to
# 0.6 ns, and hold repair may not take a path below that. Slew and
# capacitance get 20% margins. The ECO stage repairs setup on the extracted
# wires to 0.5 ns, since it routes every net again afterwards (run r13: to
# 0.1 ns, +0.118 ns before routing and -0.031 ns after; a second round at
# 0.5 ns on run r13's result reached +0.501 ns before routing).
export SETUP_SLACK_MARGIN   = 0.6
export DRX_ECO_SETUP_MARGIN ?= 0.5
# Hold in the ECO stage: 0.15 ns on the extracted wires and on the global
# routes, since the detailed routing after them took 75 ps from the worst
# hold path in run r22 (+0.101 ns on the global routes, +0.026 routed). At
# 0.2 ns on the global routes, 1,485 endpoints were under the margin in a
# trial on r22's base.
export DRX_ECO_HOLD_MARGIN     ?= 0.15
export DRX_ECO_HOLD_MARGIN_GRT ?= 0.15
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export PRE_CTS_TCL          = $(FLOW_DIR)/pre_cts.tcl
# CLK_RX trunk from the PHY pins, and the tree built below the listed nets
export DRX_CLK_RX_TRUNK     ?= 1
export DRX_TREE_NETS        ?= 1
# a buffer per clock zone between the FIFO pillars, and SRAM clocks 0.2 ns
# ahead of their registers' median
export DRX_CLOCK_ZONES      ?= 1
export DRX_SRAM_CLOCK_LEAD  ?= 0.2
# Release 1.3's clock plan (DRX_CLOCK_PLAN = 1.3, the default) names the
# tree builder's buffers, which otherwise takes sg13g2_buf_16 for every root
# and leaf, drops its dummy loads, and leaves groups within 0.15 ns of their
# clock's latest one without delay chains. DRX_CLOCK_PLAN = 1.2 builds the
# trees of releases 1.1 and 1.2 (the ECO stage after them is release 1.3's).
export DRX_CLOCK_PLAN       ?= 1.3
ifeq ($(DRX_CLOCK_PLAN),1.3)
export DRX_CTS_BUFFERS      ?= sg13g2_buf_4 sg13g2_buf_8
export DRX_CTS_ROOT_BUFFER  ?= sg13g2_buf_8
export DRX_CTS_SINK_BUFFER  ?= sg13g2_buf_8
export DRX_CTS_DUMMY_LOADS  ?= 0
export DRX_BALANCE_WINDOW   ?= 0.15
endif
export DRX_CTS_BUFFERS      ?=
export DRX_CTS_ROOT_BUFFER  ?=
export DRX_CTS_SINK_BUFFER  ?=
export DRX_CTS_DUMMY_LOADS  ?= 1
export DRX_BALANCE_WINDOW   ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# A routing cell between Metal5 strap pairs can read as full while the tracks
# beside the straps are free, so a few overflows go on to the detailed router.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# run
export NUM_CORES            = 12
export OR_SEED              = 42
