ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
# A relative BUILD is taken from the repository root, as in the top Makefile.
BUILD ?= build
OUT   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/rx_port

RTL := $(ROOT)/rtl/pkg/dl_pkg.sv \
       $(ROOT)/rtl/common/cdc_sync.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/common/cdc_pulse.sv \
       $(ROOT)/rtl/common/cdc_fifo.sv \
       $(ROOT)/rtl/rx/rgmii_rx.sv \
       $(ROOT)/rtl/rx/rx_mac.sv \
       $(ROOT)/rtl/rx/frame_fifo.sv \
       $(ROOT)/rtl/rx/section_parser.sv \
       $(ROOT)/rtl/rx/port_monitor.sv \
       $(ROOT)/rtl/rx/rx_port.sv

MODELS := $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/DELAYG.v

TESTS := $(ROOT)/rtl/rx/tests
SEED  ?= 1

.PHONY: all lint sim icarus synth timing clean

all: lint sim icarus

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps $(TESTS)/lint.vlt $(RTL) $(MODELS) --top-module rx_port

sim: $(OUT)/verilator/Vtb_rx_port
	$< +verilator+seed+$(SEED) > $(OUT)/sim.log 2>&1; status=$$?; cat $(OUT)/sim.log; exit $$status
	grep -q '^[0-9]* passed, 0 failed$$' $(OUT)/sim.log

$(OUT)/verilator/Vtb_rx_port: $(RTL) $(MODELS) $(TESTS)/tb_rx_port.sv
	mkdir -p $(OUT)/verilator
	verilator --binary --timing -j 2 --timescale 1ps/1ps --unroll-count 4 --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module tb_rx_port -Mdir $(OUT)/verilator -o Vtb_rx_port \
	  $(RTL) $(MODELS) $(TESTS)/tb_rx_port.sv

icarus: $(OUT)/icarus/tb_rx_port.vvp
	vvp -n $< > $(OUT)/icarus.log 2>&1; status=$$?; cat $(OUT)/icarus.log; exit $$status
	grep -q '^[0-9]* passed, 0 failed$$' $(OUT)/icarus.log

$(OUT)/icarus/tb_rx_port.vvp: $(RTL) $(MODELS) $(TESTS)/tb_rx_port.sv
	mkdir -p $(dir $@)
	iverilog -g2012 -s tb_rx_port -o $@ $^

synth:
	mkdir -p $(OUT)
	cd $(OUT) && yosys -q -l synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(RTL) --top rx_port; synth_ecp5 -top rx_port -json rx_port.json; tee -o utilisation.txt stat"

# nextpnr accepts IDDRX1F and DELAYG only on a pad, so the out-of-context run builds them from
# their simulation models in fabric. read_slang must read the DELAYG model itself to see its
# parameters, and it drops the model's delay. nextpnr exits with an error when a clock
# misses its target.
timing:
	mkdir -p $(OUT)
	cd $(OUT) && yosys -q -l synth_ooc.log -p "read_verilog $(ROOT)/sim/ecp5/IDDRX1F.v; \
	  read_slang --ignore-timing $(ROOT)/sim/ecp5/DELAYG.v $(RTL) --top rx_port; hierarchy -top rx_port; flatten; \
	  synth_ecp5 -top rx_port -json rx_port_ooc.json"
	cd $(OUT) && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 2 \
	  --json rx_port_ooc.json --pre-pack $(TESTS)/ooc_clocks.py --seed $(SEED) -l pnr.log --report pnr_report.json
	grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18' $(OUT)/pnr.log
	grep 'Max frequency' $(OUT)/pnr.log | tail -2

clean:
	rm -rf $(OUT)
