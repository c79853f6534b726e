# Flow settings of the PPE top level. The calling make gives TOP_NETLIST, TOP_FLOW_SDC,
# TOP_TILE_LEF and TOP_TILE_LIB.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = ppe
export DESIGN_NICKNAME = ppe
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(abspath $(TOP_TILE_LEF)) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(abspath $(TOP_TILE_LIB)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# repair at the slow and fast corners, with the tile's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_LIB)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_LIB_FAST)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Cells kept out of repair, in place of the platform's list: flops and clock gates stay LVT, and
# the flop swap has a scan twin only for DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
                                 ICG*_ASAP7_75t_SL SDFL*

# netlist and constraints
# TOP_FLOW_SDC is the functional SDC with scan_en left free.
export SYNTH_NETLIST_FILES = $(abspath $(TOP_NETLIST))
export FUNC_SDC_FILE = $(TOP_REPO)/constraints/ppe_func.sdc
export SDC_FILE = $(abspath $(TOP_FLOW_SDC))

# floorplan
override export MAKE_TRACKS = $(TOP_FLOW_DIR)/../common/tracks.tcl
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die $(TOP_TILE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl core $(TOP_TILE_LEF))
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/keepout.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# scan
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl

# routing layers: signals to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: repair settings, then the verdict output array and its word registers fixed, then
# the scan chains stitched by location (the first global placement gives the other flops theirs)
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_pre.tcl
export PLACE_DENSITY = 0.75
export SKIP_REPORT_METRICS = 1

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# clock tree: the H-tree and the register tap by script, the tree builder below the tap and on the
# register port's clock (clock_tree.tcl sets its arguments)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 6

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
