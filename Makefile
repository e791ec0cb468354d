# Downlink reorder-and-precode image: build, test and run targets.

BUILD   ?= build
TOP     := dlrp_top
DEVICE  := --85k --package CABGA756 --speed 8
LPF     := constraints/dlrp.lpf
SEED    ?= 1
SEEDS   ?= 1 2 3 4
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

RTL_PKG  := rtl/pkg/dl_pkg.sv rtl/link/link_pkg.sv
RTL_SRC  := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv rtl/rx/*.sv rtl/buf/*.sv \
              rtl/sched/*.sv rtl/array/*.sv rtl/link/*.sv rtl/host/*.sv rtl/top/*.sv)))
SIM_SRC  := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: test ci lint synth pack pnr full model faults model-test clean

test ci:
	scripts/run_checks.sh

# LINT
lint: $(BUILD)/lint.ok
$(BUILD)/lint.ok: $(RTL_SRC) flow/lint.vlt
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) flow/lint.vlt $(RTL_SRC) $(CELLS_BB) 2>&1 | tee $(BUILD)/lint.log
	! grep -qE '%Error|%Warning-(WIDTH|LATCH|MULTIDRIVEN|COMBDLY|BLKSEQ|IMPLICIT|CASE|SELRANGE|UNDRIVEN|ALWCOMBORDER|USERERROR|USERFATAL)' $(BUILD)/lint.log
	yosys -q -l $(BUILD)/slang.log -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL_SRC) --top $(TOP)"
	touch $@

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).json
$(BUILD)/synth/$(TOP).json: $(RTL_SRC)
	@mkdir -p $(BUILD)/synth
	yosys -l $(BUILD)/synth/yosys.log -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL_SRC) --top $(TOP); \
	  synth_ecp5 -top $(TOP) -nowidelut -json $@.tmp; tee -o $(BUILD)/synth/stat.txt stat" > /dev/null
	mv $@.tmp $@

# PACK
pack: $(BUILD)/pack/pack.ok
# The floorplan script runs here too, so a cell it no longer finds fails CI.
$(BUILD)/pack/pack.ok: $(BUILD)/synth/$(TOP).json $(LPF) constraints/floorplan.py
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --pre-pack constraints/floorplan.py \
	  --report $(BUILD)/pack/report.json --log $(BUILD)/pack/nextpnr.log
	touch $@

# PLACE AND ROUTE, ONE SEED
pnr:
	$(MAKE) full-pnr SEEDS=$(SEED) PNR_JOBS=1

# MURPHI MODELS
model:
	model/murphi/run.sh

# BIT-EXACT MODEL
model-test:
	$(MAKE) -C model test

clean:
	rm -rf $(BUILD)/*

include flow/full.mk
