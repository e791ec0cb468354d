ROOT    := $(abspath ../..)
# A relative BUILD is taken from the repository root, as in the top Makefile.
BUILD   ?= build
OUT     := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/array
RTL     := $(ROOT)/rtl/pkg/dl_pkg.sv $(wildcard $(ROOT)/rtl/array/*.sv)
MODEL   := $(ROOT)/sim/ecp5/MULT18X18D.v
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEED    ?= 1

.PHONY: all sim xcheck faults cover lint synth pnr clean

all: sim xcheck

sim: $(OUT)/sim/Vprecode_tb
	$(OUT)/sim/Vprecode_tb +verilator+seed+$(SEED) $(PLUSARGS)

$(OUT)/sim/Vprecode_tb: $(RTL) $(MODEL) precode_tb.sv
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 --unroll-count 4 --timescale 1ns/1ps -Wno-fatal -Wno-PINMISSING -Wno-WIDTH -Wno-UNUSED \
	  --top-module precode_tb -Mdir $(OUT)/sim $(RTL) $(MODEL) precode_tb.sv \
	  -o Vprecode_tb > $(OUT)/sim.log 2>&1 || (tail -40 $(OUT)/sim.log; exit 1)

xcheck: precode_x_tb.sv $(RTL) $(MODEL)
	mkdir -p $(OUT)/iv
	iverilog -g2012 -o $(OUT)/iv/precode_x_tb.vvp -s precode_x_tb $(RTL) $(MODEL) precode_x_tb.sv
	vvp -n $(OUT)/iv/precode_x_tb.vvp

cover: $(RTL) $(MODEL) precode_tb.sv
	mkdir -p $(OUT)/cover
	verilator --binary --timing -j 2 --unroll-count 4 --timescale 1ns/1ps --coverage-line -Wno-fatal \
	  -Wno-PINMISSING -Wno-WIDTH -Wno-UNUSED --top-module precode_tb -Mdir $(OUT)/cover/obj \
	  $(RTL) $(MODEL) precode_tb.sv -o Vprecode_tb > $(OUT)/cover/build.log 2>&1 || (tail -40 $(OUT)/cover/build.log; exit 1)
	cd $(OUT)/cover && ./obj/Vprecode_tb +verilator+seed+$(SEED) > run.log && grep PASS run.log
	verilator_coverage --annotate $(OUT)/cover/annotated --annotate-min 1 $(OUT)/cover/coverage.dat

faults:
	./faults.sh

lint:
	verilator --lint-only -Wall --top-module precode lint.vlt $(RTL) $(MODEL)

synth: $(OUT)/precode.json

$(OUT)/precode.json: $(RTL)
	mkdir -p $(OUT)
	yosys -l $(OUT)/synth.log -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL) --top precode; \
	  synth_ecp5 -top precode -nowidelut -json $@; stat" > /dev/null

# The multiplier zones and zone copies are placed by the image's own floorplan script.
pnr: $(OUT)/precode.json
	FLOORPLAN_SCOPE=array nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 164 \
	  --placer static --seed $(SEED) --pre-place $(ROOT)/constraints/floorplan.py \
	  --json $< --report $(OUT)/pnr_report.json -l $(OUT)/pnr.log > $(OUT)/pnr.out 2>&1 || (tail -20 $(OUT)/pnr.log; exit 1)
	grep -E "^floorplan: [0-9]+ " $(OUT)/pnr.out
	grep -E "Max frequency|Device utilisation|TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD" $(OUT)/pnr.log

clean:
	rm -rf $(OUT)
