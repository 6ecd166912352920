export DESIGN_NAME = dmc_channel
export DESIGN_NICKNAME = dmc_channel
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/dmc_channel/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dmc_channel/flow.sdc
export VIEWS_SDC_FILE ?= $(PROJECT_DIR)/constraints/dmc_channel/views.sdc

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform bars scan flops and clock gates, which this netlist carries, so the list is replaced here
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export DONT_USE_CELLS

# floorplan
export DIE_AREA = 0 0 90.612 120.15
export CORE_AREA = 1.08 1.08 89.532 119.07
export PARTITION_UTILISATION = 0.54
# Standard-cell area grew 10% from the scan netlist to the routed partition (4,610 against
# 4,180 um2), with hold repair 10 ps past the constraints and the SRAM straps, which came out at
# 54.1% in a core 88.02 um wide. The core is eight sites wider than that growth needs.
export ROUTED_AREA_GROWTH = 1.10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/dmc_channel/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dmc_channel/macro_place.tcl
export MACRO_PLACE_HALO = 2 0.81
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.81

# power
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/dmc_channel/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement, with spare groups in free sites after detailed placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_GROUPS = 33
