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
# The flow reads the functional SDC with scan_en left free (constraints/ppe_tile_flow.sdc),
# so that the shift paths get hold repair too.
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/ppe_tile_func.sdc
export SDC_FILE = $(TILE_FLOW_SDC)

# libraries: slow corner, LVT with SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# repair at the slow and fast corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out of repair. The platform assigns this list itself, so it is overridden here. Flops and clock gates
# stay LVT, and the flop swap has a scan twin only for DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                                 DFFHQN*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL SDFL* ICG*DC*

# outline, as derived in Stage tile floorplan: 123.714 x 150.120 um, core 1.08 um inside on every side,
# fixed at RTL freeze so that the final revision places at 47%
export DIE_AREA = 0 0 123.714 150.120
export CORE_AREA = 1.080 1.080 122.634 149.040

# floorplan hooks
override export MAKE_TRACKS = $(TILE_DIR)/../common/tracks.tcl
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

# clock tree
# Repair waits for the constraints to be read again against the built tree (cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TILE_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 6

# routing
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
