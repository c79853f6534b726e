# The team's tools behind the Makefile's stages: gatesyn, laypnr under OpenROAD-flow-scripts, eqcheck,
# and openroad for pictures

LAYPNR := $(shell command -v laypnr)

# versions, part of each stage's key
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# synthesize TOP,FILE_LIST,SDC,OUT_DIR,RESETS
define synthesize
gatesyn --run-record $(4)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(4)/synth.log
endef

# layout_steps DESIGN_CONFIG,BUILD_DIR,NETLIST,STEPS,LOG
# The flow's do- targets run each named step unconditionally; the stamps of the Makefile decide what runs.
define layout_steps
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
  REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects \
  SYNTH_NETLIST_FILES=$(abspath $(3)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  $(4) > $(5) 2>&1 || { grep -E 'ERROR|Error' $(5) | tail -20; exit 1; }
endef

# layout_script SCRIPT,LOG: a script of OpenROAD commands, with its settings in the environment
define layout_script
$(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1
endef

# draw_picture DEF,PNG
define draw_picture
PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/tile/picture.tcl > $(2).log 2>&1
test -s $(2)
endef

# prove_equivalence TOP,FILE_LIST,NETLIST,HINTS,WORK
define prove_equivalence
sh tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
grep -h 'Verdict' $(5)/eqcheck.log
endef

# flat timing of the top with the tiles' netlists and parasitics (checks/physical.mk)
PHYS_FLAT_TIMER := $(LAYPNR) -exit -no_init -threads 4

# hand-off sessions, one a view (flow/handoff.mk)
HANDOFF_SESSION = $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS)
