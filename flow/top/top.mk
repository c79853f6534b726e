# Top level (ppe): make targets

# The tile's placed database comes from the tile's own build (TILE_BUILD in the Makefile).
TOP_REV = $(if $(REV),$(REV),base)
TOP_DIR ?= build/top-$(TOP_REV)
TOP_TILE_DIR ?= $(if $(TILE_BUILD),$(TILE_BUILD),build/tile-base)
TOP_TILE_STAGE ?= 6_final
TOP_TILE_DB ?= $(TOP_TILE_DIR)/layout/results/$(TOP_TILE_STAGE).odb
TOP_TILE_DEF ?= $(TOP_TILE_DIR)/layout/results/$(TOP_TILE_STAGE).def
# The tile's utilization target holds at placement, so its floorplan check reads the placed DEF.
TOP_TILE_PLACED_DEF = $(TOP_TILE_DIR)/layout/results/$(if $(filter 3_3_place_gp,$(TOP_TILE_STAGE)),3_3_place_gp,3_place).def
TOP_TILE_SDC ?= constraints/ppe_tile_func.sdc
TOP_TILE_GDS = $(TOP_TILE_DIR)/layout/results/6_final.gds
TOP_TILE_SPEF = $(if $(filter 6_final,$(TOP_TILE_STAGE)),$(TOP_TILE_DIR)/layout/results/6_final.spef)
# The final revision's top reads the copy of the RTL with the patches of eco/ applied, which the
# Makefile's source rule writes.
TOP_FILE_LIST ?= $(if $(filter final,$(TOP_REV)),$(TILE_COPY)/ppe.f,rtl/ppe.f)
TOP_CORNERS = ss tt ff

include tools/top_flow.mk

TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR = $(TOP_PLATFORM)/lib/NLDM
TOP_FLOW_FILES = flow/top/config.mk flow/common/tracks.tcl $(foreach hook,outline pins macros keepout pdn scan_swap scan_stitch global_place_pre vout_array optimize layer_rc write_def,flow/top/$(hook).tcl)
TOP_SDC = constraints/ppe_func.sdc constraints/ppe_shift.sdc constraints/ppe_flow.sdc

# Stamps: each holds the hash of a stage's inputs and settings, and is rewritten only when that
# changes, so a stage redoes on content and never on dates.
define top_stamp
$(TOP_DIR)/stamps/$(1).sha1: top-always $(filter $(TOP_DIR)/%,$(2))
	@mkdir -p $$(@D)
	@{ sha1sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: top-always
top-always:

# synthesis
TOP_RTL = rtl/ppe.f $(shell grep -v '^\s*\(#\|$$\)' rtl/ppe.f 2>/dev/null) $(if $(filter final,$(TOP_REV)),$(ECO_PATCHES))
$(eval $(call top_stamp,synth,$(TOP_RTL) constraints/ppe_func.sdc tools/top_synth.tcl,$(TOP_SYNTH)))

$(TOP_DIR)/synth/ppe.v: $(TOP_DIR)/stamps/synth.sha1 | $(SOURCE_STAMP)
	$(TOP_SYNTH) $(TOP_FILE_LIST) constraints/ppe_func.sdc $(TOP_DIR)/synth > $(TOP_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	@tail -8 $(TOP_DIR)/synth.log

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth/ppe.v

# tile views
# The tile's timing views are written one corner a session, from its functional SDC without the
# set_driving_cell lines, which would count the driver into every arc, and with scan_en left free,
# so that the views keep the scan arcs for the top's shift mode. The abstract comes with the slow
# view.
TOP_VIEWS = $(TOP_DIR)/views
TOP_VT_LIBS = $(foreach vt,LVT SLVT,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))
TOP_TILE_MACRO_LIBS = $(TOP_LIB_DIR)/fakeregfile_128x64.lib $(TOP_LIB_DIR)/fakeram7_64x256.lib
TOP_VIEW_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_PLATFORM)/lef/fakeram7_64x256.lef
top_corner_name = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF))

$(eval $(call top_stamp,views,$(TOP_TILE_DB) $(TOP_TILE_SPEF) $(TOP_TILE_SDC) flow/top/tile_views.tcl,$(TOP_PNR)))

# Under the Makefile, the tile's own targets build the stage that the views are taken from.
TOP_TILE_TARGET = $(if $(TILE_STAMPS),$(if $(filter 3_3_place_gp,$(TOP_TILE_STAGE)),gplace-tile,$(if $(filter 3_place,$(TOP_TILE_STAGE)),place-tile,final-tile)))

$(TOP_DIR)/stamps/views.sha1: | $(TOP_TILE_TARGET)

$(TOP_VIEWS)/ppe_tile_views.sdc: $(TOP_DIR)/stamps/views.sha1
	@mkdir -p $(@D)
	grep -v -e '^\s*set_driving_cell' -e '^\s*set_case_analysis 0 \[get_ports scan_en\]' $(TOP_TILE_SDC) > $@

$(TOP_VIEWS)/ppe_tile_%.lib: $(TOP_VIEWS)/ppe_tile_views.sdc
	@echo "tile view $* from $(TOP_TILE_DB)"
	@VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS) TILE_DB=$(TOP_TILE_DB) TILE_SDC=$< TILE_SPEF=$(TOP_TILE_SPEF) \
	VIEW_LIBS="$(call TOP_VT_LIBS,$(call top_corner_name,$*)) $(TOP_TILE_MACRO_LIBS)" \
	VIEW_LEFS="$(TOP_VIEW_LEFS)" PLATFORM_DIR=$(TOP_PLATFORM) VIEW_LEF=$(if $(filter ss,$*),1,0) \
	  $(TOP_PNR) flow/top/tile_views.tcl > $(TOP_VIEWS)/ppe_tile_$*.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/ppe_tile_$*.log; exit 1; }

$(TOP_VIEWS)/ppe_tile.lef: $(TOP_VIEWS)/ppe_tile_ss.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)/ppe_tile.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/ppe_tile_$(corner).lib)

# floorplan and placement
# The flow runs afresh in its own folder whenever an input changes; each stage's database is
# saved beside it as ODB and DEF.
TOP_RUN = $(TOP_DIR)/flow
TOP_RESULTS = $(TOP_RUN)/results/asap7/ppe/base
# The final revision's pins are those of the base revision's placed top.
TOP_PIN_DEF = $(if $(filter final,$(TOP_REV)),build/top-base/place/ppe.def)
TOP_PLACE_INPUTS = $(TOP_DIR)/synth/ppe.v $(TOP_VIEWS)/ppe_tile.lef $(TOP_VIEWS)/ppe_tile_ss.lib \
                   $(TOP_FLOW_FILES) $(TOP_SDC) $(TOP_PIN_DEF)
$(eval $(call top_stamp,place,$(TOP_PLACE_INPUTS),$(TOP_FLOW)))

TOP_FLOW_CALL = $(TOP_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(abspath $(TOP_RUN)) \
  TOP_NETLIST=$(TOP_DIR)/synth/ppe.v TOP_FLOW_SDC=$(CURDIR)/constraints/ppe_flow.sdc TOP_TILE_LEF=$(TOP_VIEWS)/ppe_tile.lef \
  TOP_TILE_LIB=$(TOP_VIEWS)/ppe_tile_ss.lib TOP_TILE_LIB_FAST=$(TOP_VIEWS)/ppe_tile_ff.lib \
  ADDITIONAL_GDS=$(abspath $(TOP_TILE_GDS)) TOP_PIN_DEF=$(if $(TOP_PIN_DEF),$(abspath $(TOP_PIN_DEF)))

# save_top_stage STAGE,ODB,FOLDER: the stage's database and its DEF
define save_top_stage
mkdir -p $(TOP_DIR)/$(3)
cp $(TOP_RESULTS)/$(2).odb $(TOP_DIR)/$(3)/ppe.odb
DB=$(TOP_DIR)/$(3)/ppe.odb DEF=$(TOP_DIR)/$(3)/ppe.def $(TOP_PNR) flow/top/write_def.tcl > /dev/null
endef

$(TOP_DIR)/place/ppe.odb: $(TOP_DIR)/stamps/place.sha1 $(TOP_VIEWS)/ppe_tile_ff.lib
	$(if $(TOP_PIN_DEF),@test -s $(TOP_PIN_DEF) || { echo "$(TOP_PIN_DEF) is missing: build the base revision's top first"; exit 1; })
	rm -rf $(TOP_RUN) $(TOP_DIR)/cts $(TOP_DIR)/route $(TOP_DIR)/route_eco $(TOP_DIR)/final
	mkdir -p $(TOP_RUN)
	$(TOP_FLOW_CALL) place > $(TOP_DIR)/place.log 2>&1 || { tail -30 $(TOP_DIR)/place.log; exit 1; }
	$(call save_top_stage,2_floorplan,2_floorplan,floorplan)
	$(call save_top_stage,3_place,3_place,place)

# clock tree
$(eval $(call top_stamp,cts,flow/top/clock_tree.tcl flow/top/clock_tree_post.tcl flow/common/memory_clocks.tcl $(TOP_DIR)/place/ppe.odb,$(TOP_FLOW)))

$(TOP_DIR)/cts/ppe.odb: $(TOP_DIR)/stamps/cts.sha1 $(TOP_DIR)/place/ppe.odb
	rm -rf $(TOP_DIR)/cts $(TOP_DIR)/route $(TOP_DIR)/route_eco $(TOP_DIR)/final
	$(TOP_FLOW_CALL) do-4_1_cts do-4_cts > $(TOP_DIR)/cts.log 2>&1 || { tail -30 $(TOP_DIR)/cts.log; exit 1; }
	$(call save_top_stage,4_cts,4_cts,cts)
	grep -h 'H-tree' $(TOP_RUN)/logs/asap7/ppe/base/4_1_cts.log

# global route with repair, detailed route, fill cells
$(eval $(call top_stamp,route,$(TOP_DIR)/cts/ppe.odb,$(TOP_FLOW)))

$(TOP_DIR)/route/ppe.odb: $(TOP_DIR)/stamps/route.sha1 $(TOP_DIR)/cts/ppe.odb
	rm -rf $(TOP_DIR)/route $(TOP_DIR)/route_eco $(TOP_DIR)/final
	$(TOP_FLOW_CALL) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_DIR)/route.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/route.log; exit 1; }
	$(call save_top_stage,5_route,5_route,route)

# ECO on the routed database: input port buffers and hold repair with the wires extracted
# (flow/top/route_eco.tcl). It starts from the route stage's saved database each time and writes
# the flow's 5_route.odb, from which the final stage builds.
TOP_ECO_HOLD_MARGIN = 5
$(eval $(call top_stamp,route_eco,flow/top/route_eco.tcl $(TOP_DIR)/route/ppe.odb,$(TOP_FLOW) ROUTE_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)))

$(TOP_DIR)/route_eco/ppe.odb: $(TOP_DIR)/stamps/route_eco.sha1 $(TOP_DIR)/route/ppe.odb
	rm -rf $(TOP_DIR)/route_eco $(TOP_DIR)/final
	cp $(TOP_DIR)/route/ppe.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	$(TOP_FLOW_CALL) run RUN_SCRIPT=$(CURDIR)/flow/top/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
	  ROUTE_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) > $(TOP_DIR)/route_eco.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/route_eco.log; exit 1; }
	grep -q '^route ECO after' $(TOP_DIR)/route_eco.log || { tail -30 $(TOP_DIR)/route_eco.log; exit 1; }
	$(call save_top_stage,5_route,5_route,route_eco)
	grep -h '^route ECO' $(TOP_DIR)/route_eco.log

.PHONY: top-route-eco
top-route-eco: $(TOP_DIR)/route_eco/ppe.odb

# final database, netlist, parasitics and GDS
$(eval $(call top_stamp,final,$(TOP_DIR)/route_eco/ppe.odb $(TOP_TILE_GDS),$(TOP_FLOW)))

# The typical view is not read by the flow, only by sign-off, so it is made here.
$(TOP_DIR)/final/ppe.gds: $(TOP_DIR)/stamps/final.sha1 $(TOP_DIR)/route_eco/ppe.odb $(TOP_VIEWS)/ppe_tile_tt.lib
	rm -rf $(TOP_DIR)/final
	$(TOP_FLOW_CALL) do-finish do-gds > $(TOP_DIR)/final.log 2>&1 || { tail -30 $(TOP_DIR)/final.log; exit 1; }
	mkdir -p $(TOP_DIR)/final
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final/
	cd $(TOP_DIR)/final && mv 6_final.odb ppe.odb && mv 6_final.def ppe.def && mv 6_final.v ppe.v
	cp $(TOP_RESULTS)/6_final.gds $@

.PHONY: top-cts top-route top-final
top-cts: $(TOP_DIR)/cts/ppe.odb
top-route: $(TOP_DIR)/route/ppe.odb
top-final: $(TOP_DIR)/final/ppe.gds

$(TOP_DIR)/place/ppe.def: $(TOP_DIR)/place/ppe.odb

.PHONY: top-place
top-place: $(TOP_DIR)/place/ppe.def

# placed timing at the slow corner
$(eval $(call top_stamp,timing,flow/top/place_timing.tcl constraints/ppe_func.sdc,$(TOP_PNR)))

$(TOP_DIR)/place/timing_ss.rpt: $(TOP_DIR)/place/ppe.odb $(TOP_DIR)/stamps/timing.sha1
	@echo "placed timing at the slow corner"
	@DB=$< REPORT=$@ SDC=constraints/ppe_func.sdc \
	LIBS="$(call TOP_VT_LIBS,SS) $(TOP_LIB_DIR)/fakeregfile_64x64.lib $(TOP_VIEWS)/ppe_tile_ss.lib" \
	PLATFORM_DIR=$(TOP_PLATFORM) $(TOP_PNR) flow/top/place_timing.tcl > $(TOP_DIR)/place/timing_ss.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/place/timing_ss.log; exit 1; }
	@sed -n '1,/^$$/p' $@ | head -7

.PHONY: top-timing
top-timing: $(TOP_DIR)/place/timing_ss.rpt

# supply sources for sign-off's IR-drop check
$(eval $(call top_stamp,sources,flow/top/power_sources.tcl,$(TOP_PNR)))

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/place/ppe.odb $(TOP_DIR)/stamps/sources.sha1
	DB=$< OUT=$@ $(TOP_PNR) flow/top/power_sources.tcl > $(TOP_DIR)/power_sources.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/power_sources.log; exit 1; }

.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/power_sources.toml

# floorplan checks on the placed top and tile, and once on a bad input that must fail
TOP_CHECK_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L SL R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256,$(TOP_PLATFORM)/lef/$(macro).lef)
TOP_CHECK = openroad -exit -no_splash -no_init checks/floorplan_check.tcl

.PHONY: check-floorplan check-floorplan-top check-floorplan-tile check-floorplan-fault
check-floorplan: check-floorplan-top check-floorplan-tile

check-floorplan-top: $(TOP_DIR)/place/ppe.def
	CHECK_LEVEL=top CHECK_DEF=$< CHECK_LEFS="$(TOP_CHECK_LEFS) $(TOP_VIEWS)/ppe_tile.lef" \
	CHECK_SETTINGS=flow/top/config.mk $(TOP_CHECK)

check-floorplan-tile: | $(TOP_TILE_TARGET)
	CHECK_LEVEL=tile CHECK_REV=$(TOP_REV) CHECK_DEF=$(TOP_TILE_PLACED_DEF) CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	CHECK_SETTINGS=flow/tile/config.mk $(TOP_CHECK)

# The routed bad input is the final top with one M2 patch of a signal net moved to the middle of the
# keep-out (186.48, 174.82 um). The check must fail, on a wire inside the keep-out.
.PHONY: check-floorplan-routed-fault
check-floorplan-routed-fault: $(TOP_DIR)/final/ppe.gds
	@mkdir -p $(TOP_DIR)/fault
	awk -v X=186480 -v Y=174820 -f tests/cases/keepout_wire.awk $(TOP_DIR)/final/ppe.def > $(TOP_DIR)/fault/keepout_wire.def
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/fault/keepout_wire.def CHECK_ROUTED=1 \
	CHECK_LEFS="$(TOP_CHECK_LEFS) $(TOP_VIEWS)/ppe_tile.lef" \
	CHECK_SETTINGS=flow/top/config.mk $(TOP_CHECK) > $(TOP_DIR)/fault/routed_check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|PASS) keepout' $(TOP_DIR)/fault/routed_check.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-routed-fault: the check passed a wire in the keep-out"; exit 1; fi; \
	grep -q '^FAIL keepout: no wire on M1 to M7 inside' $(TOP_DIR)/fault/routed_check.log \
	  || { echo "check-floorplan-routed-fault: the check failed, but not on the keep-out's wires"; exit 1; }; \
	echo "check-floorplan-routed-fault: the check failed on the wire in the keep-out, as it must"

# The bad input is the placed top with its keep-out moved 8 um east, 2 um from the tiles. The check
# must fail, and on the keep-out.
check-floorplan-fault: $(TOP_VIEWS)/ppe_tile.lef
	@mkdir -p $(TOP_DIR)/fault
	CHECK_LEVEL=top CHECK_DEF=tests/cases/floorplan_keepout_moved.def \
	CHECK_LEFS="$(TOP_CHECK_LEFS) $(TOP_VIEWS)/ppe_tile.lef" \
	CHECK_SETTINGS=flow/top/config.mk $(TOP_CHECK) > $(TOP_DIR)/fault/check.log 2>&1; \
	status=$$?; cat $(TOP_DIR)/fault/check.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-fault: the check passed a bad floorplan"; exit 1; fi; \
	grep -q '^FAIL keepout' $(TOP_DIR)/fault/check.log \
	  || { echo "check-floorplan-fault: the check failed, but not on the keep-out"; exit 1; }
	@echo "check-floorplan-fault: the check failed on the moved keep-out, as it must"

# continuous integration
# CI takes the tile only through global placement, so the top is built on that stage's views. The
# typical corner's view is made here too, for the top's early sign-off run.
.PHONY: top-ci
top-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_TILE_STAGE=3_3_place_gp \
	  check-floorplan-fault check-floorplan-top check-floorplan-tile top-views


# picture of the routed top with its cells coloured by unit, as in the README
# PICTURE_TOP_DEF and PICTURE_TOP_TILE_LEF can name another build's final DEF and tile abstract.
PICTURE_TOP_DEF ?= $(TOP_DIR)/final/ppe.def
PICTURE_TOP_TILE_LEF ?= $(TOP_VIEWS)/ppe_tile.lef

$(TOP_DIR)/final/ppe.def: $(TOP_DIR)/final/ppe.gds

$(TOP_DIR)/top_units.png: $(PICTURE_TOP_DEF) flow/common/picture.py
	@mkdir -p $(@D)
	PICTURE_LEVEL=top PICTURE_DEF=$(PICTURE_TOP_DEF) PICTURE_LEFS="$(TOP_CHECK_LEFS) $(PICTURE_TOP_TILE_LEF)" \
	PICTURE_PNG=$@ $(PICTURE_PYTHON) flow/common/picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

.PHONY: picture-top
picture-top: $(TOP_DIR)/top_units.png
