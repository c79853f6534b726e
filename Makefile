# PPE: build targets. The tools behind each step are named in tools/flow.mk.

REV ?= base
NUM_CORES := 4
export NUM_CORES

ifeq ($(filter $(REV),base final),)
$(error REV must be base or final)
endif

include tools/flow.mk
include checks/physical.mk

.DEFAULT_GOAL := place-tile

# content keys
# A stage's stamp is named by a key over the contents of its inputs and the key of the stage before, so a stage
# runs again when an input changes, not when its date does.
key = $(shell { cat $(1) /dev/null 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

# sources of the tile
# The final revision reads a copy of the RTL with the patches of eco/ applied; the base revision reads rtl/.
RTL_LIST := rtl/ppe_tile.f
RTL_SOURCES := $(shell grep -v '^ *\#' $(RTL_LIST) 2>/dev/null)
# The tile's copy is keyed on the patches that touch RTL or macros, so a change of the bench's patch
# does not synthesize the tile again.
ECO_PATCHES := $(shell grep -l '^+++ b/\(rtl\|macros\)/' $(sort $(wildcard eco/*.patch)) /dev/null) eco/apply.sh
ifeq ($(REV),final)
TILE_BUILD := build/tile-final
TILE_COPY := $(TILE_BUILD)/source
TILE_LIST := $(TILE_COPY)/ppe_tile.f
else
TILE_BUILD := build/tile-base
TILE_LIST := $(RTL_LIST)
endif
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LAYOUT := $(TILE_BUILD)/layout
TILE_RESULTS := $(TILE_LAYOUT)/results
TILE_SDC := constraints/ppe_tile_func.sdc
TILE_MODES := func shift
TILE_CONFIG := flow/tile/config.mk
TILE_SCRIPTS := $(wildcard flow/tile/*.tcl)

TOP_RTL_LIST := rtl/ppe.f
TOP_RTL_SOURCES := $(shell grep -v '^ *\#' $(TOP_RTL_LIST) 2>/dev/null)
SOURCE_KEY := $(call key,$(RTL_LIST) $(RTL_SOURCES) $(if $(filter final,$(REV)),$(TOP_RTL_LIST) $(TOP_RTL_SOURCES) $(ECO_PATCHES)),$(REV))
SYNTH_KEY := $(call key,$(TILE_SDC) tools/synth.tcl tools/flow.mk,$(SOURCE_KEY) $(SYNTHESIS_VERSION))
TILE_FLOW_SDC := constraints/ppe_tile_flow.sdc
export TILE_FLOW_SDC := $(abspath $(TILE_FLOW_SDC))
TILE_FLOORPLAN_SCRIPTS := $(foreach hook,libraries macros pdn pins scan_swap connect write_netlist,flow/tile/$(hook).tcl)
FLOORPLAN_KEY := $(call key,$(TILE_CONFIG) $(TILE_FLOW_SDC) $(TILE_FLOORPLAN_SCRIPTS),$(SYNTH_KEY) $(LAYOUT_VERSION))
GPLACE_KEY := $(call key,flow/tile/scan_stitch.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/tile/report.tcl,$(GPLACE_KEY))
CTS_KEY := $(call key,flow/tile/cts_pre.tcl flow/tile/cts_post.tcl flow/common/memory_clocks.tcl,$(PLACE_KEY))
ROUTE_KEY := $(call key,,$(CTS_KEY))
FINAL_KEY := $(call key,,$(ROUTE_KEY))
EQUIV_KEY := $(call key,tools/equivalence.sh,$(PLACE_KEY) $(EQUIVALENCE_VERSION))

.PHONY: synth-tile floorplan-tile gplace-tile place-tile cts-tile route-tile final-tile check-tile equiv-tile picture-tile picture-tile-units ci-tile clean-tile

synth-tile: $(TILE_STAMPS)/synth.$(SYNTH_KEY)
floorplan-tile: $(TILE_STAMPS)/floorplan.$(FLOORPLAN_KEY)
gplace-tile: $(TILE_STAMPS)/gplace.$(GPLACE_KEY)
place-tile: $(TILE_STAMPS)/place.$(PLACE_KEY)
cts-tile: $(TILE_STAMPS)/cts.$(CTS_KEY)
route-tile: $(TILE_STAMPS)/route.$(ROUTE_KEY)
final-tile: $(TILE_STAMPS)/final.$(FINAL_KEY)
equiv-tile: $(TILE_STAMPS)/equiv.$(EQUIV_KEY)
picture-tile: $(TILE_BUILD)/placed.png
picture-tile-units: $(TILE_BUILD)/tile_units.png

# final revision's sources
ifeq ($(REV),final)
$(TILE_STAMPS)/source.$(SOURCE_KEY):
	rm -f $(TILE_STAMPS)/source.* && mkdir -p $(TILE_STAMPS)
	bash eco/apply.sh final $(TILE_COPY)
	sed 's|^\([^#]\)|$(TILE_COPY)/\1|' $(RTL_LIST) > $(TILE_LIST)
	sed 's|^\([^#]\)|$(TILE_COPY)/\1|' $(TOP_RTL_LIST) > $(TILE_COPY)/ppe.f
	touch $@
SOURCE_STAMP := $(TILE_STAMPS)/source.$(SOURCE_KEY)
endif

# final revision's RTL, macros, bench and model in one copy, which the final designs' sign-off reads
FINAL_SOURCE := build/final-source
FINAL_SOURCE_KEY := $(call key,$(sort $(shell find rtl macros tb model -type f 2>/dev/null)) $(sort $(wildcard eco/*.patch)) eco/apply.sh,final)

.PHONY: final-source
final-source: $(FINAL_SOURCE)/stamp.$(FINAL_SOURCE_KEY)

$(FINAL_SOURCE)/stamp.$(FINAL_SOURCE_KEY):
	rm -rf $(FINAL_SOURCE)
	bash eco/apply.sh final $(FINAL_SOURCE)
	touch $@

# the atomics run on copies of those sources with one planted fault each, every one of which it must fail
.PHONY: check-bench-faults
check-bench-faults: final-source
	bash tests/cases/bench_faults.sh $(FINAL_SOURCE) build/bench-faults

# synthesis
$(TILE_STAMPS)/synth.$(SYNTH_KEY): | $(SOURCE_STAMP)
	@test -f $(TILE_LIST) || { echo "$(TILE_LIST) is missing: the tile's RTL has not landed"; exit 1; }
	rm -rf $(TILE_BUILD)/synth $(TILE_STAMPS)/synth.*
	mkdir -p $(TILE_BUILD)/synth $(TILE_STAMPS)
	$(call synthesize,ppe_tile,$(TILE_LIST),$(TILE_SDC),$(TILE_BUILD)/synth,rst_n)
	touch $@

# floorplan: outline, memories, taps, grid, pins, flop swap
$(TILE_STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(TILE_STAMPS)/synth.$(SYNTH_KEY)
	rm -rf $(TILE_LAYOUT) $(TILE_STAMPS)/floorplan.* $(TILE_STAMPS)/gplace.* $(TILE_STAMPS)/place.*
	mkdir -p $(TILE_LAYOUT)
	$(call layout_steps,$(TILE_CONFIG),$(TILE_LAYOUT),$(TILE_BUILD)/synth/synth.v,TILE_REV=$(REV) do-yosys do-1_synth do-floorplan,$(TILE_LAYOUT)/floorplan.log)
	$(call save_stage,2_floorplan)
	touch $@

# global placement with scan stitching
$(TILE_STAMPS)/gplace.$(GPLACE_KEY): | $(TILE_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(TILE_STAMPS)/gplace.* $(TILE_STAMPS)/place.*
	$(call layout_steps,$(TILE_CONFIG),$(TILE_LAYOUT),$(TILE_BUILD)/synth/synth.v,TILE_REV=$(REV) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TILE_LAYOUT)/gplace.log)
	$(call save_stage,3_3_place_gp)
	touch $@

# repair and detailed placement
$(TILE_STAMPS)/place.$(PLACE_KEY): | $(TILE_STAMPS)/gplace.$(GPLACE_KEY)
	rm -f $(TILE_STAMPS)/place.*
	$(call layout_steps,$(TILE_CONFIG),$(TILE_LAYOUT),$(TILE_BUILD)/synth/synth.v,TILE_REV=$(REV) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(TILE_LAYOUT)/place.log)
	$(call save_stage,3_place)
	REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(TILE_SDC) REPORT_FILE=$(TILE_BUILD)/placed.rpt \
	  $(call layout_script,flow/tile/report.tcl,$(TILE_BUILD)/placed.rpt.log)
	head -16 $(TILE_BUILD)/placed.rpt
	touch $@

# clock tree, with the memories hung on the register tree and repair against the built tree
$(TILE_STAMPS)/cts.$(CTS_KEY): | $(TILE_STAMPS)/place.$(PLACE_KEY)
	rm -f $(TILE_STAMPS)/cts.* $(TILE_STAMPS)/route.* $(TILE_STAMPS)/final.*
	$(call layout_steps,$(TILE_CONFIG),$(TILE_LAYOUT),$(TILE_BUILD)/synth/synth.v,TILE_REV=$(REV) do-4_1_cts do-4_cts,$(TILE_LAYOUT)/cts.log)
	$(call save_stage,4_cts)
	touch $@

# global route with repair and antenna repair, detailed route, fill cells
$(TILE_STAMPS)/route.$(ROUTE_KEY): | $(TILE_STAMPS)/cts.$(CTS_KEY)
	rm -f $(TILE_STAMPS)/route.* $(TILE_STAMPS)/final.*
	$(call layout_steps,$(TILE_CONFIG),$(TILE_LAYOUT),$(TILE_BUILD)/synth/synth.v,TILE_REV=$(REV) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TILE_LAYOUT)/route.log)
	$(call save_stage,5_route)
	touch $@

# final database, netlist, parasitics and GDS
$(TILE_STAMPS)/final.$(FINAL_KEY): | $(TILE_STAMPS)/route.$(ROUTE_KEY)
	rm -f $(TILE_STAMPS)/final.*
	$(call layout_steps,$(TILE_CONFIG),$(TILE_LAYOUT),$(TILE_BUILD)/synth/synth.v,TILE_REV=$(REV) do-finish do-gds,$(TILE_LAYOUT)/final.log)
	test -s $(TILE_RESULTS)/6_final.gds
	touch $@

# save_stage STAGE: its DEF, its netlist and a copy of that without scan outputs, beside its database
define save_stage
STAGE_ODB=$(TILE_RESULTS)/$(1).odb STAGE_DEF=$(TILE_RESULTS)/$(1).def STAGE_NETLIST=$(TILE_RESULTS)/$(1).v \
  $(call layout_script,flow/tile/write_netlist.tcl,$(TILE_LAYOUT)/$(1).save.log)
endef

# check_stage STAGE,LEGAL: constraints, macros, supplies and scan chains in every mode
define check_stage
for mode in $(TILE_MODES); do \
  CHECK_ODB=$(TILE_RESULTS)/$(1).odb CHECK_SDC=constraints/ppe_tile_$$mode.sdc CHECK_LEGAL=$(2) \
  CHECK_REPORT=$(TILE_BUILD)/checks/$(1).$$mode.txt \
  $(call layout_script,flow/tile/checks.tcl,$(TILE_BUILD)/checks/$(1).$$mode.log) \
  || { cat $(TILE_BUILD)/checks/$(1).$$mode.txt; exit 1; }; \
  tail -1 $(TILE_BUILD)/checks/$(1).$$mode.log; \
done
endef

check-tile: place-tile
	mkdir -p $(TILE_BUILD)/checks
	$(call check_stage,3_place,1)

$(TILE_STAMPS)/equiv.$(EQUIV_KEY): | $(TILE_STAMPS)/place.$(PLACE_KEY)
	rm -f $(TILE_STAMPS)/equiv.*
	$(call prove_equivalence,ppe_tile,$(TILE_LIST),$(TILE_RESULTS)/3_place.noscan.v,$(TILE_BUILD)/synth/hints,$(TILE_BUILD)/equiv)
	touch $@

$(TILE_BUILD)/placed.png: $(TILE_STAMPS)/place.$(PLACE_KEY)
	$(call draw_picture,$(TILE_RESULTS)/3_place.def,$@)

# routed tile with its cells coloured by unit; PICTURE_TILE_DEF can name another build's final DEF
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_TILE_LEFS = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PICTURE_LEF_DIR)/fakeregfile_128x64.lef $(PICTURE_LEF_DIR)/fakeram7_64x256.lef

$(TILE_RESULTS)/6_final.def: | $(TILE_STAMPS)/final.$(FINAL_KEY)

$(TILE_BUILD)/tile_units.png: $(PICTURE_TILE_DEF) flow/common/picture.py
	@mkdir -p $(@D)
	PICTURE_LEVEL=tile PICTURE_DEF=$(PICTURE_TILE_DEF) PICTURE_LEFS="$(PICTURE_TILE_LEFS)" PICTURE_PNG=$@ \
	  $(PICTURE_PYTHON) flow/common/picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

# the final revision's one-cycle atomic loop at the slow corner, on the routed tile as it stands
.PHONY: atomic-loop-tile
atomic-loop-tile:
	REPORT_ODB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef REPORT_SDC=$(TILE_SDC) \
	REPORT_FILE=$(TILE_BUILD)/atomic_loop.rpt $(call layout_script,flow/tile/atomic_loop.tcl,$(TILE_BUILD)/atomic_loop.log) \
	  || { tail -20 $(TILE_BUILD)/atomic_loop.log; exit 1; }
	sed -n '1,/^$$/p' $(TILE_BUILD)/atomic_loop.rpt

# CI: through global placement with scan stitching, the checks, then the equivalence of that netlist
ci-tile: gplace-tile
	mkdir -p $(TILE_BUILD)/checks
	$(call check_stage,3_3_place_gp,0)
	$(call prove_equivalence,ppe_tile,$(TILE_LIST),$(TILE_RESULTS)/3_3_place_gp.noscan.v,$(TILE_BUILD)/synth/hints,$(TILE_BUILD)/equiv-gplace)

clean-tile:
	rm -rf $(TILE_BUILD)

# the sign-off configurations' sources against a fresh copy of this revision's
SOURCES_CONFIGS ?= $(if $(filter final,$(REV)),signoff/ppe_tile_final.toml signoff/ppe_final.toml,signoff/ppe_tile.toml signoff/ppe.toml)
SOURCES_BUILD := build/design-sources

.PHONY: check-design-sources check-design-sources-fault
check-design-sources:
	@bash eco/apply.sh $(REV) $(SOURCES_BUILD)/$(REV) > /dev/null
	@failed=0; for config in $(SOURCES_CONFIGS); do \
	  python3 checks/design_sources.py $$config $(REV) $(SOURCES_BUILD)/$(REV) || failed=1; \
	done; exit $$failed

# The base tile's design against the final copy must fail on the control registers' file, whose
# identification sets the bench's model to the base revision around a final tile.
check-design-sources-fault:
	@bash eco/apply.sh final $(SOURCES_BUILD)/final > /dev/null
	@mkdir -p $(SOURCES_BUILD)/fault; \
	python3 checks/design_sources.py designs/ppe_tile.json final $(SOURCES_BUILD)/final > $(SOURCES_BUILD)/fault/report.txt; \
	sh checks/expect_failure.sh $@ $$? $(SOURCES_BUILD)/fault/report.txt \
	  '^FAIL bench sources:.* rtl/ppe_csr_core.sv' '^FAIL (design|bench) sources:'

# continuous integration: every step, with a count of passes and failures
.PHONY: ci
ci:
	bash scripts/ci.sh

# CI's own count, on a scratch copy where one step is made to fail
.PHONY: ci-fault
ci-fault:
	bash tests/cases/ci_failed_step.sh

# sign-off of one revision: both levels to GDS, the sign-off command on each, and the own checks;
# RELEASE=1 runs the sign-off command with its release bars (figures compared with runs/signoff.csv)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh $(REV) $(if $(filter 1,$(RELEASE)),release)

-include flow/top/top.mk
-include model/murphi/model.mk
-include checks/checks.mk
include flow/handoff.mk
