# DESIGN
export PLATFORM        = sky130hd
export DESIGN_NAME     = atyrau_demod
export DESIGN_NICKNAME = atyrau_demod

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The flow reads func.sdc through flow.sdc, which leaves the scan controls free.
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/flow.sdc

# SRAM VIEWS
# The LEF and Liberty are run-time copies written by flow/sram_views.py.
SRAM_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS  ?= $(PROJECT_DIR)/build/sram_views
SRAM_MACROS  = sky130_sram_2kbyte_1rw1r_32x512_8 \
               sky130_sram_1kbyte_1rw1r_32x256_8 \
               sky130_sram_1kbyte_1rw1r_8x1024_8

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

# CORNERS
# ORFS reads the corner list at every stage, so it sits ahead of all stage
# sections and a change to it runs every stage again. Repair and timing run at
# the slow and fast corners. The SRAMs have only a typical view, so it stands
# in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export ADDER_MAP_FILE     =

# Without it ORFS reads the SDC's first period (12.5 ns) as picoseconds.
export ABC_CLOCK_PERIOD_IN_PS = 12500

# FLOORPLAN
# The outline is fixed. flow/hooks/core_size.tcl hands ORFS the core below with
# its margins and reports the starting utilisation, whose target is CORE_UTILIZATION.
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.714
export CORE_WIDTH        = 2995.06
export CORE_HEIGHT       = 2140.64
export CORE_MARGIN       = 10
export TAP_AREA_SHARE    = 0.017

export MACRO_BAND      = 110
export MACRO_GAP_MIN   = 60
export MACRO_END_SPACE = 40
export MACRO_FACE_PITCH  = 6.9
export MACRO_FACE_OFFSET = 1.74

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/hooks/core_size.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/hooks/tapcell.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/hooks/fixed_cells.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/hooks/supply_pins.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# Pins are placed after the skip-IO placement, so the scan chains are stitched
# by location there and the pins then follow the placed cells.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS      = -min_distance 4 -min_distance_in_tracks

export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/detail_place.tcl

export PLACE_DENSITY         = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.05

export PRE_CTS_TCL  = $(FLOW_DIR)/hooks/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export CLOCK_FIGURES_TCL = $(FLOW_DIR)/hooks/clock_figures.tcl

# ORFS unsets SDC_FILE before the tree, so the hook reads the constraints again
# from here once the port budgets can follow the built tree.
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl

# The hook repairs timing and antennas after global routing in place of the
# stock steps, whose incremental routing admits no overflow and whose antenna
# repair has no ratio margin. The full route must still end without overflow,
# because the stock script opens one more incremental route after it. Ten
# extra iterations left overflow there, and thirty cleared it.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISHING
export USE_FILL = 1
