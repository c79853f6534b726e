# Hand-off of one revision to the chip team: both levels' layouts, abstracts, timing views,
# netlists, parasitics and constraints in build/handoff-REV, with a list of the files

HANDOFF_DIR = build/handoff-$(REV)
HANDOFF_WORK = build/handoff-$(REV).work
HANDOFF_THREADS = 2
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
# HANDOFF_LEVELS = tile hands over the tile alone, before the top is routed.
HANDOFF_LEVELS ?= tile top
HANDOFF_DESIGNS = $(foreach level,$(HANDOFF_LEVELS),$(if $(filter tile,$(level)),ppe_tile,ppe))
HANDOFF_RCX_RULES = $(TOP_PLATFORM)/rcx_patterns.rules

# Parasitics come from OpenROAD's extractor on the routed DEF, the one that sign-off runs. The
# router's own extraction of the base tile read 6.7% more capacitance (67.0 against 62.8 pF).
HANDOFF_EXTRACTOR = openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS)

# routed inputs
# By default make builds them first. Pointed at another build, they are taken as they are and
# nothing upstream is run (make handoff HANDOFF_TILE_RESULTS=... HANDOFF_TOP_FINAL=...).
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TOP_FINAL ?= $(TOP_DIR)/final
HANDOFF_TILE_UPSTREAM = $(if $(filter $(TILE_RESULTS),$(HANDOFF_TILE_RESULTS)),final-tile)
HANDOFF_TOP_UPSTREAM = $(if $(filter $(TOP_DIR)/final,$(HANDOFF_TOP_FINAL)),$(TOP_DIR)/final/ppe.gds)

# libraries of each level at a corner, and its LEFs; the top holds the tile by the tile's own views
handoff_tile_libs = $(call TOP_VT_LIBS,$(call top_corner_name,$(1))) $(TOP_TILE_MACRO_LIBS)
handoff_top_libs = $(call TOP_VT_LIBS,$(call top_corner_name,$(1))) $(TOP_LIB_DIR)/fakeregfile_64x64.lib \
                   $(HANDOFF_DIR)/ppe_tile_$(1).lib
HANDOFF_TILE_LEFS = $(TOP_CHECK_LEFS)
HANDOFF_TOP_LEFS = $(TOP_CHECK_LEFS) $(HANDOFF_DIR)/ppe_tile.lef

HANDOFF_SCRIPTS = $(wildcard flow/handoff/*.tcl)

# handoff_level DESIGN,LEVEL,DB,DEF,GDS,NETLIST,UPSTREAM,LIBS,LEFS
# LIBS names a function of the corner. Those of its files and of LEFS that lie in the hand-off
# (the tile's views, for the top) are made first.
define handoff_level
$(HANDOFF_WORK)/stamps/$(2).sha256: handoff-always | $(7)
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(4) $(5) $(6) $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(HANDOFF_SCRIPTS) \
	  && $(firstword $(HANDOFF_EXTRACTOR)) -version && echo '$(LAYOUT_VERSION) $(HANDOFF_EXTRACTOR) $(HANDOFF_RCX_RULES) $(9)' \
	  && echo '$(foreach corner,$(HANDOFF_CORNERS),$(call $(8),$(corner)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1).gds: $(HANDOFF_WORK)/stamps/$(2).sha256
	@mkdir -p $$(@D)
	cp $(5) $$@

$(HANDOFF_DIR)/$(1).v: $(HANDOFF_WORK)/stamps/$(2).sha256
	@mkdir -p $$(@D)
	cp $(6) $$@

$(HANDOFF_DIR)/$(1).lef: $(HANDOFF_WORK)/stamps/$(2).sha256
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "$(1): abstract"
	@HANDOFF_DB=$(3) HANDOFF_LEF=$$@ $(HANDOFF_SESSION) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/$(1).lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).lef.log; exit 1; }
	@grep -q '^MACRO $(1)$$$$' $$@

# one extraction, written under each corner's name
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef) &: $(HANDOFF_WORK)/stamps/$(2).sha256 $(filter $(HANDOFF_DIR)/%,$(9))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "$(1): parasitics"
	@HANDOFF_LEFS="$(9)" HANDOFF_DEF=$(4) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_ss.spef \
	  $(HANDOFF_EXTRACTOR) flow/handoff/extract.tcl > $(HANDOFF_WORK)/$(1).spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).spef.log; exit 1; }
	@grep -q '^\*DESIGN "$(1)"' $(HANDOFF_DIR)/$(1)_ss.spef
	@$(foreach corner,$(filter-out ss,$(HANDOFF_CORNERS)),cp $(HANDOFF_DIR)/$(1)_ss.spef $(HANDOFF_DIR)/$(1)_$(corner).spef;)

# The views are read without the driving cells, which would count the driver into every arc, and
# with the scan enable free, so that one view holds the arcs of both modes.
$(HANDOFF_WORK)/$(1)_views.sdc: constraints/$(1)_func.sdc $(HANDOFF_WORK)/stamps/$(2).sha256
	@mkdir -p $$(@D)
	@grep -v -e '^\s*set_driving_cell' -e '^\s*set_case_analysis 0 \[get_ports scan_en\]' $$< > $$@

# one corner a session, since with several loaded the fast view takes the slow clock to output
$(HANDOFF_DIR)/$(1)_%.lib: $(HANDOFF_WORK)/$(1)_views.sdc $(HANDOFF_DIR)/$(1)_ss.spef $(filter $(HANDOFF_DIR)/%,$(call $(8),%))
	@echo "$(1): timing view at $$*"
	@HANDOFF_CORNER=$$* HANDOFF_DB=$(3) HANDOFF_VIEW_SDC=$$< HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_$$*.spef \
	HANDOFF_LIBS="$$(call $(8),$$*)" HANDOFF_LIB=$$@ \
	  $(HANDOFF_SESSION) flow/handoff/timing_view.tcl > $(HANDOFF_WORK)/$(1)_$$*.lib.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$$*.lib.log; exit 1; }
	@grep -q 'cell *( *"\?$(1)"\? *)' $$@

# each mode's constraints, resolved at the slow corner
$(HANDOFF_DIR)/$(1)_%.sdc: constraints/$(1)_%.sdc $(HANDOFF_DIR)/$(1)_ss.spef $(filter $(HANDOFF_DIR)/%,$(call $(8),ss))
	@echo "$(1): constraints of $$*"
	@HANDOFF_DB=$(3) HANDOFF_MODE_SDC=$$< HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_ss.spef \
	HANDOFF_LIBS="$$(call $(8),ss)" HANDOFF_SDC=$$@ \
	  $(HANDOFF_SESSION) flow/handoff/mode_sdc.tcl > $(HANDOFF_WORK)/$(1)_$$*.sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$$*.sdc.log; exit 1; }
	@grep -q '^create_clock' $$@

HANDOFF_FILES_$(2) = $(foreach name,$(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc),$(HANDOFF_DIR)/$(name))

.PHONY: handoff-$(2)
handoff-$(2): $$(HANDOFF_FILES_$(2))
endef

.PHONY: handoff-always
handoff-always:

$(eval $(call handoff_level,ppe_tile,tile,$(HANDOFF_TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE_RESULTS)/6_final.def,$(HANDOFF_TILE_RESULTS)/6_final.gds,$(HANDOFF_TILE_RESULTS)/6_final.v,$(HANDOFF_TILE_UPSTREAM),handoff_tile_libs,$(HANDOFF_TILE_LEFS)))
$(eval $(call handoff_level,ppe,top,$(HANDOFF_TOP_FINAL)/ppe.odb,$(HANDOFF_TOP_FINAL)/ppe.def,$(HANDOFF_TOP_FINAL)/ppe.gds,$(HANDOFF_TOP_FINAL)/ppe.v,$(HANDOFF_TOP_UPSTREAM),handoff_top_libs,$(HANDOFF_TOP_LEFS)))

# The list is written last, from the files as they lie, so that it names exactly what was handed over.
$(HANDOFF_DIR)/files.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))
	sh flow/handoff/file_list.sh $(HANDOFF_DIR) $(notdir $^)
	cat $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/files.txt
	python3 checks/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_DESIGNS)

# pins of the routed top by edge, for the integration notes
.PHONY: handoff-pins
handoff-pins: | $(HANDOFF_TOP_UPSTREAM)
	python3 flow/handoff/pin_table.py $(HANDOFF_TOP_FINAL)/ppe.def doc/integration_pins.rst

# The bad input is the hand-off with the slow tile view under the fast view's name, as a session
# with several corners loaded once wrote it. The check must fail, and on the tile's views alone.
.PHONY: handoff-check-fault
handoff-check-fault: $(HANDOFF_DIR)/files.txt
	@sh tests/cases/handoff_fast_view_slow.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/fault/handoff
	@python3 checks/handoff_check.py $(HANDOFF_WORK)/fault/handoff $(HANDOFF_DESIGNS) \
	  > $(HANDOFF_WORK)/fault/check.txt 2>&1; \
	sh checks/expect_failure.sh handoff-check-fault $$? $(HANDOFF_WORK)/fault/check.txt '^FAIL views ppe_tile:' '^FAIL views ppe_tile:'
