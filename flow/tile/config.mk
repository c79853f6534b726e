# Stage tile (ppe_tile): settings of the layout flow, from floorplan to detailed placement

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)

export DESIGN_NAME = ppe_tile
export DESIGN_NICKNAME = ppe_tile
export PLATFORM = asap7

# revision: base reserves room for the final revision's atomic adder
export TILE_REV ?= base

# netlist and constraints
# The caller names the synthesized netlist (SYNTH_NETLIST_FILES); the flow reads it as it stands.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ppe_tile_func.sdc

# libraries: slow corner, LVT with SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of repair. The platform assigns this list itself, so it is overridden here. Flops and clock gates
# stay LVT, and the flop swap has a scan twin only for DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                                 DFFHQN*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL SDFL* ICG*DC*

# outline, as derived in Stage tile floorplan: 129.600 x 150.120 um, core 1.08 um inside on every side
export DIE_AREA = 0 0 129.600 150.120
export CORE_AREA = 1.080 1.080 128.520 149.040

# floorplan hooks
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 3 1
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TILE_DIR)/pdn.tcl
# upright M5 straps of the grid: width, spacing, pitch and offset from the core's west edge, in um; the
# memory placement keeps the memories' pin edges midway between them
export TILE_M5_STRAPS = 0.12 0.072 1.35 0.300
export POST_PDN_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/connect.tcl
export POST_RESIZE_TCL = $(TILE_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/connect.tcl
