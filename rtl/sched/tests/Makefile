ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
# A relative BUILD is taken from the repository root, as in the top Makefile.
BUILD ?= build
OUT   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/buf_ctl
TESTS := $(ROOT)/rtl/sched/tests
SEED  ?= 1
SEEDS ?= 1 2 3 4 5 6 7 8

RTL := $(ROOT)/rtl/pkg/dl_pkg.sv \
       $(ROOT)/rtl/link/link_pkg.sv \
       $(ROOT)/rtl/common/cdc_sync.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/common/cdc_handshake.sv \
       $(ROOT)/rtl/common/cdc_fifo.sv \
       $(ROOT)/rtl/link/time_copy.sv \
       $(ROOT)/rtl/sched/claim_table.sv \
       $(ROOT)/rtl/sched/section_lane.sv \
       $(ROOT)/rtl/sched/read_guard.sv \
       $(ROOT)/rtl/sched/buf_ctl.sv

BUFFERS := $(ROOT)/rtl/buf/ebr_512x36.sv \
           $(ROOT)/rtl/buf/mux4_slice.sv \
           $(ROOT)/rtl/buf/sym_buffers.sv \
           $(ROOT)/rtl/buf/weight_store.sv

.PHONY: all lint sim seeds expect_fail timing clean

all: lint sim

lint:
	verilator --lint-only -Wall $(TESTS)/lint.vlt $(RTL) --top-module buf_ctl

sim: $(OUT)/verilator/Vtb_buf_ctl
	$< +verilator+seed+$(SEED) > $(OUT)/sim.log 2>&1; status=$$?; cat $(OUT)/sim.log; exit $$status
	grep -q '^[0-9]* passed, 0 failed$$' $(OUT)/sim.log

# Every seed runs at 56 PRBs and every CARRIER_RUNS entry (PRBs:seed) at its own carrier.
# Any run that fails, crashes or hangs fails the target.
SEED_JOBS    ?= 4
CARRIER_RUNS ?= 38:1 38:2 53:1 53:2

seeds: $(OUT)/verilator/Vtb_buf_ctl
	@rm -f $(OUT)/sim_seed*.log $(OUT)/sim_carrier*.log
	@{ for s in $(SEEDS); do echo seed$$s 56 $$s; done; \
	   for r in $(CARRIER_RUNS); do echo carrier$${r%%:*}_seed$${r##*:} $${r%%:*} $${r##*:}; done; } > $(OUT)/runs.txt
	@xargs -n 3 -P $(SEED_JOBS) sh -c 'timeout 300 $< +verilator+seed+$$2 +carrier=$$1 > $(OUT)/sim_$$0.log 2>&1 || echo "exit code $$?" >> $(OUT)/sim_$$0.log' < $(OUT)/runs.txt
	@status=0; \
	while read name prbs seed; do \
	  log=$(OUT)/sim_$$name.log; \
	  if ! grep -q '^exit code' $$log && grep -q '^[0-9]* passed, 0 failed$$' $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  label="seed $$seed"; [ $$prbs = 56 ] || label="carrier $$prbs, seed $$seed"; \
	  echo "$$result $$label: $$(grep -E '^[0-9]+ passed' $$log || echo no result) $$(grep '^exit code' $$log || true)"; \
	  grep '^FAIL' $$log || true; \
	done < $(OUT)/runs.txt; \
	exit $$status

# The M1 case with the hold-off cut short must stop on the read guard, so this target
# passes only when that run fails there.
SHORT_HOLDOFF ?= 64

expect_fail: $(OUT)/verilator/Vtb_buf_ctl
	@log=$(OUT)/sim_short.log; \
	if timeout 300 $< +verilator+seed+1 +m1_only +holdoff=$(SHORT_HOLDOFF) > $$log 2>&1; then \
	  echo "FAIL hold-off $(SHORT_HOLDOFF): the M1 case passed"; exit 1; \
	elif grep -qE 'read_guard: .*(while the array reads it|the array still reads)' $$log; then \
	  echo "PASS hold-off $(SHORT_HOLDOFF): the M1 case fails as it must"; grep -m1 'read_guard' $$log; \
	else \
	  echo "FAIL hold-off $(SHORT_HOLDOFF): the M1 case failed without the read guard"; tail -20 $$log; exit 1; \
	fi

# The testbench's initial block becomes one coroutine of about 360,000 lines of C++, which
# g++ takes over four minutes to optimize. At -O0 it builds in one, and a seed runs in 15 s.
VERILATE = verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module tb_buf_ctl -o Vtb_buf_ctl -I$(TESTS) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0

$(OUT)/verilator/Vtb_buf_ctl: $(RTL) $(BUFFERS) $(TESTS)/tb_buf_ctl.sv $(TESTS)/model_cases.svh
	mkdir -p $(OUT)/verilator
	$(VERILATE) -Mdir $(OUT)/verilator $(RTL) $(BUFFERS) $(TESTS)/tb_buf_ctl.sv

clean:
	rm -rf $(OUT)

# nextpnr exits with an error when a clock misses its target.
timing:
	mkdir -p $(OUT)
	cd $(OUT) && yosys -q -l synth_ooc.log -p "read_slang $(RTL) --top buf_ctl; \
	  synth_ecp5 -top buf_ctl -json buf_ctl_ooc.json; tee -o utilisation.txt stat"
	cd $(OUT) && nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 2 \
	  --json buf_ctl_ooc.json --pre-pack $(TESTS)/ooc_clocks.py --seed $(SEED) -l pnr.log --report pnr_report.json
	grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18' $(OUT)/pnr.log
	grep 'Max frequency' $(OUT)/pnr.log | tail -2
