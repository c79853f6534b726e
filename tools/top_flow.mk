# Tool commands of the top level's make targets (flow/top/top.mk)

TOP_THREADS ?= 4

# synthesis
TOP_SYNTH = gatesyn tools/top_synth.tcl

# place and route, and the flow run on it
TOP_PNR = laypnr -exit -no_splash -threads $(TOP_THREADS)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=/usr/local/bin/laypnr \
           NUM_CORES=$(TOP_THREADS)
