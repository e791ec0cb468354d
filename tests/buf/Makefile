SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := $(abspath ../..)
# A relative BUILD is taken from the repository root, as in the top Makefile.
BUILD ?= build
OUT   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/buf
RTL   := $(ROOT)/rtl/pkg/dl_pkg.sv $(addprefix $(ROOT)/rtl/buf/,ebr_512x36.sv mux4_slice.sv sym_buffers.sv weight_store.sv)
HERE  := $(ROOT)/tests/buf

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ps/1ps \
                   -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN
NEXTPNR_FLAGS   := --85k --package CABGA756 --speed 8 --out-of-context --threads 2

.PHONY: all lint sim icarus mux synth ooc clean

all: lint sim mux synth

$(OUT):
	mkdir -p $@

# LINT
lint: | $(OUT)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module sym_buffers
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module weight_store

# SIMULATION
sim: $(OUT)/sym_buffers_tb.log $(OUT)/weight_store_tb.log

$(OUT)/%_tb.log: $(HERE)/%_tb.sv $(RTL) | $(OUT)
	verilator $(VERILATOR_FLAGS) --top-module $*_tb -Mdir $(OUT)/vl_$* -o $*_tb $(RTL) $<
	$(OUT)/vl_$*/$*_tb | tee $@.tmp
	grep -q '^PASS $*_tb' $@.tmp
	mv $@.tmp $@

icarus: $(OUT)/sym_buffers_tb.iverilog.log $(OUT)/weight_store_tb.iverilog.log

$(OUT)/%_tb.iverilog.log: $(HERE)/%_tb.sv $(RTL) | $(OUT)
	iverilog -g2012 -o $(OUT)/$*_tb.vvp $(RTL) $<
	vvp -n $(OUT)/$*_tb.vvp | tee $@.tmp
	grep -q '^PASS $*_tb' $@.tmp
	mv $@.tmp $@

# SLICE MUX AGAINST ITS BEHAVIOURAL BRANCH
mux: | $(OUT)
	cd $(ROOT) && yosys -q -l $(OUT)/mux_check.log $(HERE)/mux_check.ys

# SYNTHESIS
synth: $(OUT)/sym_buffers.json $(OUT)/weight_store.json

$(OUT)/sym_buffers.json: $(RTL) | $(OUT)
	yosys -q -l $(OUT)/sym_buffers_synth.log -p "read_slang $(RTL) --top sym_buffers; \
	  synth_ecp5 -top sym_buffers -json $@.tmp; tee -o $(OUT)/sym_buffers_stat.txt stat; \
	  select -assert-count 96 t:DP16KD"
	mv $@.tmp $@

$(OUT)/weight_store.json: $(RTL) | $(OUT)
	yosys -q -l $(OUT)/weight_store_synth.log -p "read_slang $(RTL) --top weight_store; \
	  synth_ecp5 -top weight_store -json $@.tmp; tee -o $(OUT)/weight_store_stat.txt stat; \
	  select -assert-count 24 t:DP16KD"
	mv $@.tmp $@

# OUT-OF-CONTEXT TIMING
# The wrappers put a register on every port, so the port paths are timed too.
ooc: $(OUT)/sym_buffers_ooc.pnr.log $(OUT)/weight_store_ooc.pnr.log

$(OUT)/%_ooc.json: $(RTL) $(HERE)/ooc_wrappers.sv | $(OUT)
	yosys -q -l $(OUT)/$*_ooc_synth.log -p "read_slang $(RTL) $(HERE)/ooc_wrappers.sv --top $*_ooc; \
	  synth_ecp5 -top $*_ooc -json $@.tmp; tee -o $(OUT)/$*_ooc_stat.txt stat"
	mv $@.tmp $@

$(OUT)/%_ooc.pnr.log: $(OUT)/%_ooc.json $(HERE)/ooc.sdc
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $< --sdc $(HERE)/ooc.sdc \
	  --report $(OUT)/$*_ooc_report.json -l $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(OUT)
