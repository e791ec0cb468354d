SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := $(abspath ../..)
# A relative BUILD is taken from the repository root, as in the top Makefile.
BUILD ?= build
OUT   := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/link

RTL := $(ROOT)/rtl/pkg/dl_pkg.sv \
       $(ROOT)/rtl/link/link_pkg.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(ROOT)/rtl/common/cdc_sync.sv \
       $(ROOT)/rtl/common/cdc_handshake.sv \
       $(ROOT)/rtl/common/cdc_fifo.sv \
       $(ROOT)/rtl/link/symbol_timing.sv \
       $(ROOT)/rtl/link/time_copy.sv \
       $(ROOT)/rtl/link/link_framer.sv \
       $(ROOT)/rtl/link/link_tx.sv

MODELS := $(ROOT)/sim/ecp5/ODDRX2F.v $(ROOT)/sim/ecp5/DELAYG.v

# sclk_r behind word_clk in ps: just after, just before (both 0 degrees), 180 degrees,
# and coincident, where the crossing misses the first edge
OFFSETS ?= 150 7990 4220 0

# Short runs at other carriers (offset:first:second), the second set in a hold before marker 12
CARRIER_RUNS ?= 4220:53:1 7990:1:53 0:56:38
PLUSARGS ?=

# Time move rules (rule:carrier:offset): 1 close markers, 2 stepped symbols, 3 groups ahead,
# 4 epochs, 5 resets of the time copy, 6 close forward moves (the carrier picks the variants,
# 1 group: a full buffer and 17 symbols, 4 groups: data and mute tags, 14 groups: data and a
# muted first group)
RULE_RUNS ?= 1:56:150 1:56:4220 1:51:4220 1:13:150 1:1:7990 2:56:150 2:13:4220 \
             3:56:150 3:51:4220 4:56:4220 5:56:150 5:56:4220 \
             6:1:7990 6:13:150 6:56:4220 6:56:0

.PHONY: sim rules lint ooc iocheck clean

# Every run goes ahead, and a run without its pass line (a failure, crash or time-out) is
# listed at the end
PASSED = grep -q '^[0-9]* passed, 0 failed$$'
FAILED = $(OUT)/failed_runs

define rule_runs
	@for run in $(RULE_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  echo "== rule $$1, carrier $$2 PRBs, sclk_r offset $$3 ps"; \
	  timeout 300 $(OUT)/tb/Vtb_link +rule=$$1 +carrier=$$2 +offset=$$3 | tee $(OUT)/sim_rule_$$1_$$2_$$3.log || true; \
	  $(PASSED) $(OUT)/sim_rule_$$1_$$2_$$3.log || echo "rule $$1, carrier $$2, offset $$3" >> $(FAILED); \
	done
endef

define report
	@if [ -s $(FAILED) ]; then echo "== failed runs"; cat $(FAILED); exit 1; fi
endef

sim: $(OUT)/tb/Vtb_link
	@rm -f $(FAILED)
	@for offset in $(OFFSETS); do \
	  echo "== sclk_r offset $$offset ps"; \
	  timeout 900 $(OUT)/tb/Vtb_link +offset=$$offset $(PLUSARGS) | tee $(OUT)/sim_$$offset.log || true; \
	  $(PASSED) $(OUT)/sim_$$offset.log || echo "offset $$offset" >> $(FAILED); \
	done
	@echo "== load landing on a symbol start"
	@timeout 300 $(OUT)/tb/Vtb_link +offset=150 +first=1 +quick=1 | tee $(OUT)/sim_first.log || true
	@$(PASSED) $(OUT)/sim_first.log || echo "load on a symbol start" >> $(FAILED)
	@for run in $(CARRIER_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  echo "== carrier $$2 then $$3 PRBs, sclk_r offset $$1 ps"; \
	  timeout 300 $(OUT)/tb/Vtb_link +offset=$$1 +carrier=$$2 +carrier_next=$$3 +quick=1 | tee $(OUT)/sim_carrier_$$2_$$3.log || true; \
	  $(PASSED) $(OUT)/sim_carrier_$$2_$$3.log || echo "carrier $$2 then $$3" >> $(FAILED); \
	done
	$(rule_runs)
	$(report)

rules: $(OUT)/tb/Vtb_link
	@rm -f $(FAILED)
	$(rule_runs)
	$(report)

# Clock start-up delays come from plusargs, and the scenario tables mix integer widths
$(OUT)/tb/Vtb_link: $(RTL) $(MODELS) tb_link.sv
	mkdir -p $(OUT)/tb
	verilator --binary --timing -j 2 -O2 --top-module tb_link --Mdir $(OUT)/tb \
	  -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  $(RTL) $(MODELS) tb_link.sv

# The reset state of each side is deliberately synchronized into the other side
lint:
	@for top in symbol_timing time_copy link_framer link_tx; do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD \
	    --top-module $$top models.vlt $(RTL) $(MODELS); \
	done

ooc:
	mkdir -p $(OUT)/ooc
	./ooc.sh $(OUT)/ooc

iocheck:
	mkdir -p $(OUT)/io
	./iocheck.sh $(OUT)/io

clean:
	rm -rf $(OUT)
