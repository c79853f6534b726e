# Gate-level checks: scan shift through every chain, and the four-state reset check, on each level
# They run on the routed netlists; CHECKS_STAGE=place takes the placed ones instead.

CHECKS_REV := $(if $(REV),$(REV),base)
CHECKS_STAGE ?= final
CHECKS_BUILD ?= build/checks-sim/$(CHECKS_REV)-$(CHECKS_STAGE)
CHECKS_TILE_DIR ?= build/tile-$(CHECKS_REV)
CHECKS_TOP_DIR ?= build/top-$(CHECKS_REV)

ifeq ($(filter $(CHECKS_STAGE),place final),)
$(error CHECKS_STAGE must be place or final)
endif

# netlists and chain lists
# Nothing here is a prerequisite that the flow's own rules could remake: the checks take the
# layouts as they are.
ifeq ($(CHECKS_STAGE),place)
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_DIR)/layout/results/3_place.v
CHECKS_TOP_DB ?= $(CHECKS_TOP_DIR)/place/ppe.odb
CHECKS_TOP_NETLIST ?= $(CHECKS_BUILD)/ppe.v
else
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_DIR)/layout/results/6_final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_DIR)/final/ppe.v
endif
CHECKS_TILE_CHAINS ?= $(CHECKS_TILE_DIR)/layout/results/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_DIR)/flow/results/asap7/ppe/base/scan_chains.txt

# The placed top exists only as a database, so its netlist is written from that whenever the
# database is newer.
ifeq ($(CHECKS_STAGE)$(CHECKS_TOP_NETLIST),place$(CHECKS_BUILD)/ppe.v)
define checks_top_netlist
@test -s $(CHECKS_TOP_DB) || { echo "FAIL setup: $(CHECKS_TOP_DB) is missing"; exit 1; }
@test $(CHECKS_TOP_NETLIST) -nt $(CHECKS_TOP_DB) || sh tools/write_netlist.sh $(CHECKS_TOP_DB) $(CHECKS_TOP_NETLIST)
endef
endif

# cell models
# The platform has RVT models only. The LVT and SLVT cells have the same functions, so their models
# are the RVT ones under the other names, copied into the build folder.
CHECKS_CELL_DIR := build/checks-sim/cells
CHECKS_CELL_SOURCES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                       $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
CHECKS_CELLS := $(foreach flavour,R L SL,$(CHECKS_CELL_DIR)/asap7_$(flavour).v)

$(CHECKS_CELL_DIR)/asap7_%.v: $(CHECKS_CELL_SOURCES)
	@test -n "$(CHECKS_CELL_SOURCES)" || { echo "FAIL setup: no cell models under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CHECKS_CELL_SOURCES) > $@.partial && mv $@.partial $@

CHECKS_ENV = CHECKS_CELLS="$(CHECKS_CELLS)"

.PHONY: checks-sim checks-sim-faults scan-shift-tile scan-shift-top xcheck-tile xcheck-top
checks-sim: scan-shift-tile scan-shift-top xcheck-tile xcheck-top
checks-sim-faults: scan-shift-tile-fault scan-shift-top-fault xcheck-tile-fault xcheck-top-fault

# scan shift
scan-shift-tile: $(CHECKS_CELLS)
	$(CHECKS_ENV) bash checks/scan_shift.sh tile $(CHECKS_BUILD)/scan-shift-tile \
	  $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS)

scan-shift-top: $(CHECKS_CELLS)
	$(checks_top_netlist)
	$(CHECKS_ENV) bash checks/scan_shift.sh top $(CHECKS_BUILD)/scan-shift-top \
	  $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_CHAINS)

# four-state reset check
xcheck-tile: $(CHECKS_CELLS)
	$(CHECKS_ENV) bash checks/xcheck.sh tile $(CHECKS_BUILD)/xcheck-tile $(CHECKS_TILE_NETLIST)

xcheck-top: $(CHECKS_CELLS)
	$(checks_top_netlist)
	$(CHECKS_ENV) bash checks/xcheck.sh top $(CHECKS_BUILD)/xcheck-top $(CHECKS_TILE_NETLIST) \
	  $(CHECKS_TOP_NETLIST) $(CHECKS_REV)

# bad inputs, each of which must fail its check and for the named reason
.PHONY: scan-shift-tile-fault scan-shift-top-fault xcheck-tile-fault xcheck-top-fault

# tile chain 3 with two scan inputs swapped: 200 flops short
scan-shift-tile-fault: $(CHECKS_CELLS)
	@work=$(CHECKS_BUILD)/scan-shift-tile-fault; \
	sh tests/cases/scan_swapped_inputs.sh $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) $$work/ppe_tile.v || exit 1; \
	$(CHECKS_ENV) bash checks/scan_shift.sh tile $$work $$work/ppe_tile.v $(CHECKS_TILE_CHAINS) > $$work/check.log 2>&1; \
	sh checks/expect_failure.sh $@ $$? $$work/report.txt '^FAIL chain 3 length:' '^FAIL (chain 3 |scan shift tile:)'

# top chain 8 with a scan input left open: X from there on
scan-shift-top-fault: $(CHECKS_CELLS)
	$(checks_top_netlist)
	@work=$(CHECKS_BUILD)/scan-shift-top-fault; \
	sh tests/cases/scan_open_input.sh $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_CHAINS) $$work/ppe.v || exit 1; \
	$(CHECKS_ENV) bash checks/scan_shift.sh top $$work $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) \
	  $$work/ppe.v $(CHECKS_TOP_CHAINS) > $$work/check.log 2>&1; \
	sh checks/expect_failure.sh $@ $$? $$work/report.txt '^FAIL chain 8 unknown:' '^FAIL (chain 8 |scan shift top:)'

# the tile's out_valid flop never reset
xcheck-tile-fault: $(CHECKS_CELLS)
	@work=$(CHECKS_BUILD)/xcheck-tile-fault; \
	sh tests/cases/xcheck_unreset_flop.sh $(CHECKS_TILE_NETLIST) r7_valid $$work/ppe_tile.v || exit 1; \
	$(CHECKS_ENV) bash checks/xcheck.sh tile $$work $$work/ppe_tile.v > $$work/check.log 2>&1; \
	sh checks/expect_failure.sh $@ $$? $$work/report.txt '^FAIL out_valid:' \
	  '^FAIL (out_valid|slots|slot data|simulation|xcheck tile):'

# the top's vout_valid flop never reset; the verdict counters then count X takes, so their reads fail too
xcheck-top-fault: $(CHECKS_CELLS)
	$(checks_top_netlist)
	@work=$(CHECKS_BUILD)/xcheck-top-fault; \
	sh tests/cases/xcheck_unreset_flop.sh $(CHECKS_TOP_NETLIST) u_vout_fifo.out_valid $$work/ppe.v || exit 1; \
	$(CHECKS_ENV) bash checks/xcheck.sh top $$work $(CHECKS_TILE_NETLIST) $$work/ppe.v $(CHECKS_REV) > $$work/check.log 2>&1; \
	sh checks/expect_failure.sh $@ $$? $$work/report.txt '^FAIL vout_valid:' \
	  '^FAIL (vout_valid|verdicts|verdict data|csr_rdata|simulation|xcheck top):'

# the top-level testbench on a copy of the RTL whose head grants new packets ahead of the
# recirculating candidate: the in-flight bound of 35 is exceeded and the bench must say so
.PHONY: bench-bound-fault
bench-bound-fault:
	@bash checks/bench_fault.sh $@ build/bench-fault/inflight tests/cases/inflight_bound_broken.patch workload \
	  '^FAIL in-flight bound:' '^FAIL in-flight bound:'
