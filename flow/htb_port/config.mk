export DESIGN_NAME = htb_port
export DESIGN_NICKNAME = htb_port
export PLATFORM = asap7

PORT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PORT_ROOT := $(abspath $(PORT_FLOW)/../..)
PORT_KIT := $(FLOW_HOME)/platforms/asap7

include $(PORT_FLOW)/synth.mk
include $(PORT_FLOW)/route.mk

# sram macros, typical view only
export ADDITIONAL_LEFS = $(PORT_KIT)/lef/fakeregfile_128x64.lef \
                         $(PORT_KIT)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PORT_KIT)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PORT_KIT)/lib/NLDM/fakeregfile_64x64.lib

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PORT_SIDE ?= 105.84
export PORT_MARGIN = 1.08
export DIE_AREA = 0 0 $(PORT_SIDE) $(PORT_SIDE)
PORT_CORE_TOP := $(shell python3 -c 'print(round($(PORT_SIDE) - $(PORT_MARGIN), 3))')
export CORE_AREA = $(PORT_MARGIN) $(PORT_MARGIN) $(PORT_CORE_TOP) $(PORT_CORE_TOP)
export FOOTPRINT_TCL = $(PORT_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PORT_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(PORT_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PORT_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
# extraction read a BUFx5 with 61 loads at 324 ps, and after a margin of 10% a BUFx10 with 52 loads at
# 340 ps, over the 320 ps limit that the flow's estimate met, so repair aims 20% below the limit
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PORT_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(PORT_FLOW)/detail_place.tcl
