export DESIGN_NAME = cahow_dmc
export DESIGN_NICKNAME = cahow_dmc
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PARTITION_DIR = $(PROJECT_DIR)/build/pnr/dmc_channel

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/cahow_dmc/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cahow_dmc/flow.sdc

# libraries, with the partition as a hardened block from its placed abstract
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(PARTITION_DIR)/dmc_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/dmc_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/dmc_channel_fast.lib

# the platform bars scan flops and clock gates, which this netlist carries, so the list is replaced here
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export DONT_USE_CELLS

# floorplan
export DIE_AREA = 0 0 239.544 276.21
export CORE_AREA = 1.08 1.08 238.464 275.13
export PARTITION_EDGE_CHANNEL = 2.16
export PARTITION_CHANNEL = 12
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# The pins are constrained just before they are placed, once the partitions stand, so that the
# west edge's entries are read from them.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cahow_dmc/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# macros and spine regions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cahow_dmc/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cahow_dmc/regions.tcl
export MACRO_PLACE_HALO = 2 0.81
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.81

# power
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/cahow_dmc/pdn.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# at 0.62 the north spine, under the client links, was packed while the south half stood half empty,
# and global routing overflowed there
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cahow_dmc/release_regions.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_GROUPS = 51
