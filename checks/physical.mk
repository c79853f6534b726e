# Physical checks of the final layout beside sign-off: Vt mix, the floorplan targets on the final
# DEF, clock arrival at every clock pin, and flat timing of the top with the tiles' own netlists

PHYS_REV := $(if $(REV),$(REV),base)
PHYS_CORNERS ?= ss tt ff
PHYS_MODES ?= func shift
PHYS_STA ?= sta -no_init -no_splash -exit
# Flat timing reads both levels' netlists and parasitics; the flow's timer takes seconds for it
# where sta takes about half an hour a session (tools/flow.mk names it).
PHYS_FLAT_TIMER ?= $(PHYS_STA)
PHYS_OPENROAD ?= openroad -exit -no_splash -no_init -threads 4

# kit
PHYS_PLATFORM = $(FLOW_HOME)/platforms/asap7
PHYS_LIB_DIR = $(PHYS_PLATFORM)/lib/NLDM
PHYS_CELL_LEFS = $(PHYS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L SL R,$(PHYS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PHYS_MEMORY_LEFS = $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256,$(PHYS_PLATFORM)/lef/$(macro).lef)
PHYS_TILE_MEMORY_LIBS = $(PHYS_LIB_DIR)/fakeregfile_128x64.lib $(PHYS_LIB_DIR)/fakeram7_64x256.lib
PHYS_TOP_MEMORY_LIBS = $(PHYS_LIB_DIR)/fakeregfile_64x64.lib
phys_kit_corner = $(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,$(if $(filter ff,$(1)),FF,$(error no corner $(1)))))
phys_cell_libs = $(foreach vt,LVT SLVT,$(wildcard $(PHYS_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(call phys_kit_corner,$(1))_nldm_2*.lib*))

# the tile as the top sees it
PHYS_VIEWS ?= build/top-$(PHYS_REV)/views
PHYS_TILE_LEF ?= $(PHYS_VIEWS)/ppe_tile.lef
phys_tile_view = $(PHYS_VIEWS)/ppe_tile_$(1).lib
PHYS_TILES ?= u_tile0 u_tile1 u_tile2 u_tile3

# inputs
# final: the routed DEFs, and the netlists and extracted parasitics of each level's sign-off run
# (CORNER stands for SS, TT or FF). placed: the placed DEFs, with netlists and parasitics
# estimated from them, for trying the checks out before routing; those figures are not the layout's.
PHYS_DATA ?= final
ifeq ($(PHYS_DATA),final)
PHYS_TILE_DEF ?= build/tile-$(PHYS_REV)/layout/results/6_final.def
PHYS_TOP_DEF ?= build/top-$(PHYS_REV)/final/ppe.def
PHYS_TILE_SIGNOFF ?= build/signoff/ppe_tile-$(PHYS_REV)
PHYS_TOP_SIGNOFF ?= build/signoff/ppe-$(PHYS_REV)
PHYS_TILE_NETLIST ?= $(PHYS_TILE_SIGNOFF)/layout/final.v
PHYS_TOP_NETLIST ?= $(PHYS_TOP_SIGNOFF)/layout/final.v
PHYS_TILE_SPEF ?= $(PHYS_TILE_SIGNOFF)/parasitics/CORNER.spef
PHYS_TOP_SPEF ?= $(PHYS_TOP_SIGNOFF)/parasitics/CORNER.spef
PHYS_ESTIMATED := 0
PHYS_IDEAL_CLOCKS ?= 0
else ifeq ($(PHYS_DATA),placed)
PHYS_TILE_DEF ?= build/tile-$(PHYS_REV)/layout/results/3_place.def
PHYS_TOP_DEF ?= build/top-$(PHYS_REV)/place/ppe.def
PHYS_TILE_NETLIST ?= $(PHYS_OUT)/estimated/ppe_tile.v
PHYS_TOP_NETLIST ?= $(PHYS_OUT)/estimated/ppe.v
PHYS_TILE_SPEF ?= $(PHYS_OUT)/estimated/ppe_tile.spef
PHYS_TOP_SPEF ?= $(PHYS_OUT)/estimated/ppe.spef
PHYS_ESTIMATED := 1
# A placed layout has no clock tree, so flat timing takes ideal clocks (0 for a DEF after the tree).
PHYS_IDEAL_CLOCKS ?= 1
PHYS_TILE_ESTIMATE = $(PHYS_OUT)/estimated/ppe_tile.spef
PHYS_TOP_ESTIMATE = $(PHYS_OUT)/estimated/ppe.spef
else
$(error PHYS_DATA must be final or placed)
endif
PHYS_OUT ?= build/checks-phys/$(PHYS_REV)-$(PHYS_DATA)
phys_spef = $(subst CORNER,$(call phys_kit_corner,$(2)),$(1))

# The checks' own lines, without the timer's warnings.
PHYS_REPORT_LINES = grep -v -e '^Warning' -e '^\[WARNING' -e '^\[INFO' -e '^OpenROAD' -e '^Features' \
                    -e '^This program' -e '^license' -e '^$$'

.PHONY: vt-mix-tile vt-mix-top floorplan-final-tile floorplan-final-top skew-tile skew-top flat-timing \
        vt-mix-fault skew-fault flat-timing-fault phys-force
.NOTPARALLEL: skew-tile skew-top flat-timing
phys-force:

# estimated netlists and parasitics of the placed levels
$(PHYS_OUT)/estimated/ppe_tile.spef: $(PHYS_TILE_DEF) checks/estimated_parasitics.tcl
	@mkdir -p $(@D)
	@echo "estimating the tile's parasitics from $<"
	@CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS)" CHECK_LIBS="$(call phys_cell_libs,ss) $(PHYS_TILE_MEMORY_LIBS)" \
	CHECK_DEF=$< CHECK_SDC=constraints/ppe_tile_func.sdc CHECK_NETLIST=$(@D)/ppe_tile.v CHECK_SPEF=$@ \
	  $(PHYS_OPENROAD) checks/estimated_parasitics.tcl > $(@D)/ppe_tile.log 2>&1 \
	  || { $(PHYS_REPORT_LINES) $(@D)/ppe_tile.log | tail -5; rm -f $@; exit 1; }

$(PHYS_OUT)/estimated/ppe.spef: $(PHYS_TOP_DEF) checks/estimated_parasitics.tcl
	@mkdir -p $(@D)
	@echo "estimating the top's parasitics from $<"
	@CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS) $(PHYS_TILE_LEF)" \
	CHECK_LIBS="$(call phys_cell_libs,ss) $(PHYS_TOP_MEMORY_LIBS) $(call phys_tile_view,ss)" \
	CHECK_DEF=$< CHECK_SDC=constraints/ppe_func.sdc CHECK_NETLIST=$(@D)/ppe.v CHECK_SPEF=$@ \
	  $(PHYS_OPENROAD) checks/estimated_parasitics.tcl > $(@D)/ppe.log 2>&1 \
	  || { $(PHYS_REPORT_LINES) $(@D)/ppe.log | tail -5; rm -f $@; exit 1; }

# phys_summary NAME,PARTS: one report of the parts' lines, and a failure if any part failed
define phys_summary
@{ for part in $(2); do $(PHYS_REPORT_LINES) $$part.log; echo; done; } > $(PHYS_OUT)/$(1).txt
@failed=""; for part in $(2); do \
  [ "$$(cat $$part.status 2>/dev/null)" = 0 ] || failed="$$failed $$(basename $$part)"; \
done; \
if [ -n "$$failed" ]; then echo "FAIL $(1):$$failed" >> $(PHYS_OUT)/$(1).txt; \
else echo "PASS $(1): $(words $(2)) runs" >> $(PHYS_OUT)/$(1).txt; fi; \
grep -E '^(PASS|FAIL|NOTE)' $(PHYS_OUT)/$(1).txt; echo "report: $(PHYS_OUT)/$(1).txt"; \
[ -z "$$failed" ]
endef

# Vt mix
vt-mix-tile:
	@mkdir -p $(PHYS_OUT)
	@CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS)" CHECK_DEF=$(PHYS_TILE_DEF) \
	  $(PHYS_OPENROAD) checks/vt_mix.tcl > $(PHYS_OUT)/vt-mix-tile.log 2>&1; \
	status=$$?; $(PHYS_REPORT_LINES) $(PHYS_OUT)/vt-mix-tile.log | tee $(PHYS_OUT)/vt-mix-tile.txt; exit $$status

vt-mix-top:
	@mkdir -p $(PHYS_OUT)
	@CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS) $(PHYS_TILE_LEF)" CHECK_DEF=$(PHYS_TOP_DEF) \
	  $(PHYS_OPENROAD) checks/vt_mix.tcl > $(PHYS_OUT)/vt-mix-top.log 2>&1; \
	status=$$?; $(PHYS_REPORT_LINES) $(PHYS_OUT)/vt-mix-top.log | tee $(PHYS_OUT)/vt-mix-top.txt; exit $$status

# floorplan targets, utilization among them, on the final DEFs
floorplan-final-tile:
	@mkdir -p $(PHYS_OUT)
	@CHECK_LEVEL=tile CHECK_REV=$(PHYS_REV) CHECK_DEF=$(PHYS_TILE_DEF) CHECK_ROUTED=1 CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS)" \
	CHECK_SETTINGS=flow/tile/config.mk $(PHYS_OPENROAD) checks/floorplan_check.tcl > $(PHYS_OUT)/floorplan-final-tile.log 2>&1; \
	status=$$?; $(PHYS_REPORT_LINES) $(PHYS_OUT)/floorplan-final-tile.log | tee $(PHYS_OUT)/floorplan-final-tile.txt; exit $$status

floorplan-final-top:
	@mkdir -p $(PHYS_OUT)
	@CHECK_LEVEL=top CHECK_DEF=$(PHYS_TOP_DEF) CHECK_ROUTED=1 CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS) $(PHYS_TILE_LEF)" \
	CHECK_SETTINGS=flow/top/config.mk $(PHYS_OPENROAD) checks/floorplan_check.tcl > $(PHYS_OUT)/floorplan-final-top.log 2>&1; \
	status=$$?; $(PHYS_REPORT_LINES) $(PHYS_OUT)/floorplan-final-top.log | tee $(PHYS_OUT)/floorplan-final-top.txt; exit $$status

# clock arrival, one corner a session
$(PHYS_OUT)/skew-tile/%.log: phys-force $(PHYS_TILE_ESTIMATE)
	@mkdir -p $(@D)
	@echo "clock arrival in the tile at $*"
	@CHECK_TOP=ppe_tile CHECK_CORNER=$* CHECK_LIBS="$(call phys_cell_libs,$*) $(PHYS_TILE_MEMORY_LIBS)" \
	CHECK_NETLISTS=$(PHYS_TILE_NETLIST) CHECK_SPEF=$(call phys_spef,$(PHYS_TILE_SPEF),$*) \
	CHECK_SDC=constraints/ppe_tile_func.sdc CHECK_ESTIMATED=$(PHYS_ESTIMATED) \
	  $(PHYS_STA) checks/clock_skew.tcl > $@ 2>&1; echo $$? > $(basename $@).status

$(PHYS_OUT)/skew-top/%.log: phys-force $(PHYS_TOP_ESTIMATE)
	@mkdir -p $(@D)
	@echo "clock arrival in the top at $*"
	@CHECK_TOP=ppe CHECK_CORNER=$* CHECK_BLOCKS=ppe_tile \
	CHECK_LIBS="$(call phys_cell_libs,$*) $(PHYS_TOP_MEMORY_LIBS) $(call phys_tile_view,$*)" \
	CHECK_NETLISTS=$(PHYS_TOP_NETLIST) CHECK_SPEF=$(call phys_spef,$(PHYS_TOP_SPEF),$*) \
	CHECK_SDC=constraints/ppe_func.sdc CHECK_ESTIMATED=$(PHYS_ESTIMATED) \
	  $(PHYS_STA) checks/clock_skew.tcl > $@ 2>&1; echo $$? > $(basename $@).status

skew-tile: $(foreach corner,$(PHYS_CORNERS),$(PHYS_OUT)/skew-tile/$(corner).log)
	$(call phys_summary,skew-tile,$(basename $^))

skew-top: $(foreach corner,$(PHYS_CORNERS),$(PHYS_OUT)/skew-top/$(corner).log)
	$(call phys_summary,skew-top,$(basename $^))

# flat timing, one mode and corner a session
$(PHYS_OUT)/flat-timing/%.log: phys-force $(PHYS_TILE_ESTIMATE) $(PHYS_TOP_ESTIMATE)
	@mkdir -p $(@D)
	@echo "flat timing, $(subst -, at ,$*)"
	@CHECK_TOP=ppe CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	CHECK_LIBS="$(call phys_cell_libs,$(word 2,$(subst -, ,$*))) $(PHYS_TOP_MEMORY_LIBS) $(PHYS_TILE_MEMORY_LIBS)" \
	CHECK_NETLISTS="$(PHYS_TOP_NETLIST) $(PHYS_TILE_NETLIST)" \
	CHECK_SPEF=$(call phys_spef,$(PHYS_TOP_SPEF),$(word 2,$(subst -, ,$*))) \
	CHECK_BLOCK_SPEF=$(call phys_spef,$(PHYS_TILE_SPEF),$(word 2,$(subst -, ,$*))) \
	CHECK_BLOCK_INSTANCES="$(PHYS_TILES)" CHECK_SDC=$(or $(PHYS_FLAT_SDC),constraints/ppe_$(word 1,$(subst -, ,$*)).sdc) \
	CHECK_PATHS=$(basename $@).paths CHECK_ESTIMATED=$(PHYS_ESTIMATED) CHECK_IDEAL_CLOCKS=$(PHYS_IDEAL_CLOCKS) \
	  $(PHYS_FLAT_TIMER) checks/flat_timing.tcl > $@ 2>&1; echo $$? > $(basename $@).status

flat-timing: $(foreach mode,$(PHYS_MODES),$(foreach corner,$(PHYS_CORNERS),$(PHYS_OUT)/flat-timing/$(mode)-$(corner).log))
	$(call phys_summary,flat-timing,$(basename $^))

# bad inputs
# Each check runs once on a copy of its input with a fault put in at run time, and the target
# passes only when the check fails, and on that fault.

# phys_expect NAME,LOG,STATUS,PATTERN: the check failed, on a line matching PATTERN, and read its inputs
define phys_expect
$(PHYS_REPORT_LINES) $(2) > $(PHYS_OUT)/fault/$(1).txt; cat $(PHYS_OUT)/fault/$(1).txt; \
if [ $(3) -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
if grep -q '^FAIL inputs' $(2); then echo "$(1): the check could not read its inputs"; exit 1; fi; \
grep -q -E '$(4)' $(2) || { echo "$(1): the check failed, but not on the fault"; exit 1; }; \
echo "$(1): the check failed on the fault, as it must"
endef

# Every LVT logic cell of the tile, flops, clock gates, ties and taps aside, becomes its SLVT twin.
vt-mix-fault:
	@mkdir -p $(PHYS_OUT)/fault
	@test -r $(PHYS_TILE_DEF) || { echo "vt-mix-fault: cannot read $(PHYS_TILE_DEF)"; exit 1; }
	@sed -f tests/cases/vt_mix_slvt_swap.sed $(PHYS_TILE_DEF) > $(PHYS_OUT)/fault/vt_mix_slvt.def
	@! cmp -s $(PHYS_TILE_DEF) $(PHYS_OUT)/fault/vt_mix_slvt.def || { echo "vt-mix-fault: the edit changed nothing"; exit 1; }
	@CHECK_LEFS="$(PHYS_CELL_LEFS) $(PHYS_MEMORY_LEFS)" CHECK_DEF=$(PHYS_OUT)/fault/vt_mix_slvt.def \
	  $(PHYS_OPENROAD) checks/vt_mix.tcl > $(PHYS_OUT)/fault/vt-mix.log 2>&1; \
	status=$$?; $(call phys_expect,vt-mix-fault,$(PHYS_OUT)/fault/vt-mix.log,$$status,^FAIL slvt: .* above 35%)

# One register of the tile has its clock pin cut from the tree.
skew-fault: $(PHYS_TILE_ESTIMATE)
	@mkdir -p $(PHYS_OUT)/fault
	@test -r $(PHYS_TILE_NETLIST) || { echo "skew-fault: cannot read $(PHYS_TILE_NETLIST)"; exit 1; }
	@awk -f tests/cases/skew_clock_cut.awk $(PHYS_TILE_NETLIST) > $(PHYS_OUT)/fault/skew_clock_cut.v
	@! cmp -s $(PHYS_TILE_NETLIST) $(PHYS_OUT)/fault/skew_clock_cut.v || { echo "skew-fault: the edit changed nothing"; exit 1; }
	@CHECK_TOP=ppe_tile CHECK_CORNER=ss CHECK_LIBS="$(call phys_cell_libs,ss) $(PHYS_TILE_MEMORY_LIBS)" \
	CHECK_NETLISTS=$(PHYS_OUT)/fault/skew_clock_cut.v CHECK_SPEF=$(call phys_spef,$(PHYS_TILE_SPEF),ss) \
	CHECK_SDC=constraints/ppe_tile_func.sdc CHECK_ESTIMATED=$(PHYS_ESTIMATED) \
	  $(PHYS_STA) checks/clock_skew.tcl > $(PHYS_OUT)/fault/skew.log 2>&1; \
	status=$$?; $(call phys_expect,skew-fault,$(PHYS_OUT)/fault/skew.log,$$status,^FAIL arrival: 1 register clock pins are reached by no clock.*r1_valid)

# The core clock at half its period, functional mode at the slow corner.
flat-timing-fault: $(PHYS_TILE_ESTIMATE) $(PHYS_TOP_ESTIMATE)
	@mkdir -p $(PHYS_OUT)/fault
	@sed -f tests/cases/flat_timing_short_period.sed constraints/ppe_func.sdc > $(PHYS_OUT)/fault/ppe_func_short.sdc
	@! cmp -s constraints/ppe_func.sdc $(PHYS_OUT)/fault/ppe_func_short.sdc || { echo "flat-timing-fault: the edit changed nothing"; exit 1; }
	@CHECK_TOP=ppe CHECK_MODE=func CHECK_CORNER=ss \
	CHECK_LIBS="$(call phys_cell_libs,ss) $(PHYS_TOP_MEMORY_LIBS) $(PHYS_TILE_MEMORY_LIBS)" \
	CHECK_NETLISTS="$(PHYS_TOP_NETLIST) $(PHYS_TILE_NETLIST)" \
	CHECK_SPEF=$(call phys_spef,$(PHYS_TOP_SPEF),ss) CHECK_BLOCK_SPEF=$(call phys_spef,$(PHYS_TILE_SPEF),ss) \
	CHECK_BLOCK_INSTANCES="$(PHYS_TILES)" CHECK_SDC=$(PHYS_OUT)/fault/ppe_func_short.sdc \
	CHECK_PATHS=$(PHYS_OUT)/fault/flat-timing.paths CHECK_ESTIMATED=$(PHYS_ESTIMATED) CHECK_IDEAL_CLOCKS=$(PHYS_IDEAL_CLOCKS) \
	  $(PHYS_FLAT_TIMER) checks/flat_timing.tcl > $(PHYS_OUT)/fault/flat-timing.log 2>&1; \
	status=$$?; $(call phys_expect,flat-timing-fault,$(PHYS_OUT)/fault/flat-timing.log,$$status,^FAIL setup: func at ss)

# The final revision in the base revision's outline, pins and macro sites, at both levels
PHYS_REVISIONS_OUT ?= build/checks-phys/revisions
PHYS_BASE_TILE_DEF ?= build/tile-base/layout/results/6_final.def
PHYS_FINAL_TILE_DEF ?= build/tile-final/layout/results/6_final.def
PHYS_BASE_TOP_DEF ?= build/top-base/final/ppe.def
PHYS_FINAL_TOP_DEF ?= build/top-final/final/ppe.def
PHYS_TILE_MACROS = fakeram7_.*|fakeregfile_.*
PHYS_TOP_MACROS = ppe_tile|fakeregfile_.*

.PHONY: check-revisions check-revisions-tile check-revisions-top check-revisions-fault
check-revisions: check-revisions-tile check-revisions-top

check-revisions-tile:
	@mkdir -p $(PHYS_REVISIONS_OUT)
	@python3 checks/revision_compare.py $(PHYS_BASE_TILE_DEF) $(PHYS_FINAL_TILE_DEF) '$(PHYS_TILE_MACROS)' \
	  > $(PHYS_REVISIONS_OUT)/tile.txt; status=$$?; cat $(PHYS_REVISIONS_OUT)/tile.txt; exit $$status

check-revisions-top:
	@mkdir -p $(PHYS_REVISIONS_OUT)
	@python3 checks/revision_compare.py $(PHYS_BASE_TOP_DEF) $(PHYS_FINAL_TOP_DEF) '$(PHYS_TOP_MACROS)' \
	  > $(PHYS_REVISIONS_OUT)/top.txt; status=$$?; cat $(PHYS_REVISIONS_OUT)/top.txt; exit $$status

# revision_fault NAME,EDIT,BASE_DEF,MACROS,EXPECTED: the base DEF against a copy with one edit, which
# must fail the comparison on the line EXPECTED
define revision_fault
@mkdir -p $(PHYS_REVISIONS_OUT)/fault
@awk -f tests/cases/$(2) $(3) > $(PHYS_REVISIONS_OUT)/fault/$(1).def
@python3 checks/revision_compare.py $(3) $(PHYS_REVISIONS_OUT)/fault/$(1).def '$(4)' \
  > $(PHYS_REVISIONS_OUT)/fault/$(1).log 2>&1; status=$$?; \
cat $(PHYS_REVISIONS_OUT)/fault/$(1).log; \
if [ $$status -eq 0 ]; then echo "check-revisions-fault: $(1): the check passed a bad input"; exit 1; fi; \
if grep -q '^FAIL inputs' $(PHYS_REVISIONS_OUT)/fault/$(1).log; then echo "check-revisions-fault: $(1): the check could not read its inputs"; exit 1; fi; \
grep -q '$(5)' $(PHYS_REVISIONS_OUT)/fault/$(1).log \
  || { echo "check-revisions-fault: $(1): the check failed, but not on the edit"; exit 1; }; \
echo "check-revisions-fault: $(1): the check failed on the edit, as it must"
endef

# A tile memory moved by a row, a top pin moved by a track, the top's die widened by a site
check-revisions-fault:
	$(call revision_fault,macro_moved,revision_macro_moved.awk,$(PHYS_BASE_TILE_DEF),$(PHYS_TILE_MACROS),^FAIL macros: u_map.u_key_way0.u_macro differs)
	$(call revision_fault,pin_moved,revision_pin_moved.awk,$(PHYS_BASE_TOP_DEF),$(PHYS_TOP_MACROS),^FAIL pins: desc_valid differs)
	$(call revision_fault,outline_changed,revision_outline_changed.awk,$(PHYS_BASE_TOP_DEF),$(PHYS_TOP_MACROS),^FAIL outline:)
