# SETTINGS
FULL        := $(BUILD)/full
FULL_NAME   ?= full
RUN_DIR     ?= runs/$(shell date +%Y-%m-%d)-$(FULL_NAME)
STAMP       := flow/stamp.sh
FULL_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TB_SRC      := $(sort $(wildcard tb/*.sv tb/*.f tb/*.sh tb/*.list))

# The place-and-route stream and the simulation stream share only the synthesis, so
# they run side by side after it. Each stream runs its stages in order.
PNR_STREAM  := full-pnr full-timing full-selftest full-bit full-fallback full-flash
SIM_STREAM  := full-coverage full-smoke full-xcheck full-long full-long-38 full-resources
FULL_STAGES := full-synth $(PNR_STREAM) $(SIM_STREAM)

.PHONY: full $(FULL_STAGES) full-record full-stream FORCE

# WHOLE RUN
# Every stage runs even when an earlier one fails, so one run reports them all.
full:
	@mkdir -p $(FULL)
	@echo "Written by make full." > $(FULL)/summary.txt
	@$(FULL_MAKE) full-stream STREAM=full-synth
	@$(FULL_MAKE) full-stream STREAM="$(PNR_STREAM)" & pnr=$$!; \
	 $(FULL_MAKE) full-stream STREAM="$(SIM_STREAM)"; wait $$pnr
	@$(FULL_MAKE) full-record
	@! grep -q '^FAIL' $(FULL)/summary.txt

full-stream:
	@for stage in $(STREAM); do \
	  start=$$(date +%s); \
	  if $(FULL_MAKE) $$stage > $(FULL)/$$stage.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$stage ($$(( $$(date +%s) - start )) s)" | tee -a $(FULL)/summary.txt; \
	  [ $$result = PASS ] || tail -n 15 $(FULL)/$$stage.log | sed 's/^/    /'; \
	done

# SYNTHESIS
# The root synthesis rule goes by file dates, so it is forced here only when the sources' content changes.
# A failed synthesis is recorded in synth.rc and not started again by the stages after it.
full-synth: $(FULL)/synth.done
	@exit $$(cat $(FULL)/synth.rc)

$(FULL)/synth.hash: FORCE
	@$(STAMP) $@ "$$(yosys -V)" -o $(FULL)/synth.rc -- $(RTL_SRC) $(CELLS_BB) Makefile

$(FULL)/synth.done: $(FULL)/synth.hash
	rm -f $(BUILD)/synth/$(TOP).json $(FULL)/synth.rc
	$(FULL_MAKE) $(BUILD)/synth/$(TOP).json; echo $$? > $(FULL)/synth.rc
	touch $@

# PLACE AND ROUTE, FOUR SEEDS
# A seed that misses timing still leaves its reports, and the timing stage judges them.
# A seed that fails, crashes or is stopped leaves its exit code in nextpnr.rc, which is
# the output of its stamp, so the later stages judge it and never start it again.
# PNR_TIMEOUT_<seed> gives one seed a time-out of its own.
PNR_JOBS       ?= 4
PNR_TIMEOUT    ?= 10800
PNR_OPTIONS    ?=
PNR_INPUTS     ?=
FLOORPLAN      ?= constraints/floorplan.py
PNR_ORDER      := $(SEED) $(filter-out $(SEED),$(SEEDS))
PNR_DIRS       := $(foreach seed,$(PNR_ORDER),$(BUILD)/pnr/seed$(seed))
CLOCK_LIST     ?= flow/clocks.txt
CROSSING_RULES ?= flow/crossings.rules

full-pnr:
	$(FULL_MAKE) -k -j$(PNR_JOBS) $(PNR_DIRS:%=%/checks.done)

$(PNR_DIRS:%=%/pnr.hash): $(BUILD)/pnr/seed%/pnr.hash: $(FULL)/synth.done FORCE
	@$(STAMP) $@ "$$(nextpnr-ecp5 --version 2>&1) $(DEVICE) $(PNR_OPTIONS) $(or $(PNR_TIMEOUT_$*),$(PNR_TIMEOUT))" \
	  -o $(@D)/nextpnr.rc -- $(BUILD)/synth/$(TOP).json $(LPF) $(FLOORPLAN) $(PNR_INPUTS)

$(PNR_DIRS:%=%/pnr.done): $(BUILD)/pnr/seed%/pnr.done: $(BUILD)/pnr/seed%/pnr.hash
	rm -f $(@D)/nextpnr.rc $(@D)/report.json $(@D)/routed.json $(@D)/$(TOP).config
	echo "nextpnr-ecp5 $(DEVICE) --seed $* --placer static $(PNR_OPTIONS) $(if $(LPF),--lpf $(LPF)) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))" > $(@D)/command.txt
	timeout $(or $(PNR_TIMEOUT_$*),$(PNR_TIMEOUT)) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json $(if $(LPF),--lpf $(LPF)) \
	  $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) --seed $* --placer static $(PNR_OPTIONS) \
	  --log $(@D)/nextpnr.log --report $(@D)/report.json \
	  --detailed-timing-report --write $(@D)/routed.json \
	  $(if $(findstring --out-of-context,$(PNR_OPTIONS)),,--textcfg $(@D)/$(TOP).config) \
	  > /dev/null 2>&1; echo $$? > $(@D)/nextpnr.rc
	touch $@

# The checks also run on a seed that nextpnr left without reports, and fail there.
$(PNR_DIRS:%=%/checks.hash): $(BUILD)/pnr/seed%/checks.hash: $(BUILD)/pnr/seed%/pnr.done FORCE
	@$(STAMP) $@ "" -o $(@D)/timing.rc -o $(@D)/crossings.rc -o $(@D)/placement.rc -- \
	  $(wildcard $(@D)/report.json $(@D)/nextpnr.log $(@D)/routed.json) $(@D)/nextpnr.rc $(@D)/command.txt \
	  $(CLOCK_LIST) $(CROSSING_RULES) scripts/pnr_report.py scripts/crossings.py scripts/placement_png.py

$(PNR_DIRS:%=%/checks.done): $(BUILD)/pnr/seed%/checks.done: $(BUILD)/pnr/seed%/checks.hash
	rm -f $(@D)/timing.txt $(@D)/crossings.txt $(@D)/crossings_summary.txt $(@D)/placement.*
	python3 scripts/pnr_report.py --report $(@D)/report.json --log $(@D)/nextpnr.log --clocks $(CLOCK_LIST) \
	  --command $(@D)/command.txt --name "seed $*" --excerpt $(@D)/timing.txt > /dev/null; echo $$? > $(@D)/timing.rc
	python3 scripts/crossings.py --report $(@D)/report.json --netlist $(@D)/routed.json --log $(@D)/nextpnr.log \
	  --rules $(CROSSING_RULES) --name "seed $*" --out $(@D)/crossings.txt --summary $(@D)/crossings_summary.txt \
	  > /dev/null; echo $$? > $(@D)/crossings.rc
	python3 scripts/placement_png.py --netlist $(@D)/routed.json --depth 3 --png $(@D)/placement.png \
	  --legend $(@D)/placement.txt > /dev/null; echo $$? > $(@D)/placement.rc
	touch $@

# TIMING SIGN-OFF
full-timing: full-pnr
	@flow/closure.sh $(BUILD)/pnr $(SEED) $(PNR_ORDER) > $(FULL)/closure.txt; status=$$?; \
	 cat $(FULL)/closure.txt; exit $$status

# CHECKS ON PLANTED FAULTS
# Each report check runs once more on a copy of one seed's results with one fault planted. The
# seed is the committed one when it meets timing, else the first other seed that does, so that a
# planted fault is the only reason for a failure.
full-selftest: full-pnr
	@seed=$(SEED); for s in $(PNR_ORDER); do \
	  if [ "$$(cat $(BUILD)/pnr/seed$$s/timing.rc 2>/dev/null)" = 0 ]; then seed=$$s; break; fi; \
	done; \
	echo "self-test on seed $$seed" > $(FULL)/selftest.txt; \
	flow/selftest.sh $(BUILD)/pnr/seed$$seed $(CLOCK_LIST) $(CROSSING_RULES) $(FULL)/selftest >> $(FULL)/selftest.txt; \
	 status=$$?; cat $(FULL)/selftest.txt; exit $$status

# COVERAGE
CI_CASES      ?= tests/ci_cases.txt
COVERAGE_MIN  ?= 90
CI_CASE_NAMES  = $(shell sed 's/\#.*//' $(CI_CASES) 2>/dev/null | awk 'NF {print $$1}' | sort -u)
CI_CASE_FILES  = $(foreach name,$(CI_CASE_NAMES),$(wildcard tests/cases/$(name)/*))

full-coverage: $(FULL)/coverage.done

$(FULL)/coverage.hash: FORCE
	@$(STAMP) $@ "$$(verilator --version) $(COVERAGE_MIN)" -o $(FULL)/coverage/coverage.txt -- \
	  $(RTL_SRC) $(SIM_SRC) $(TB_SRC) $(CI_CASES) $(CI_CASE_FILES) flow/coverage.sh flow/line_coverage.py

$(FULL)/coverage.done: $(FULL)/coverage.hash
	flow/coverage.sh $(FULL)/coverage $(CI_CASES) $(COVERAGE_MIN)
	touch $@

# NETLIST SMOKE TEST
# The netlist is the synthesis JSON written back as Verilog, so it is the one that place and route read.
SMOKE_CASE ?= tb_smoke

full-smoke: $(FULL)/smoke.done

$(FULL)/smoke.hash: $(FULL)/synth.done FORCE
	@$(STAMP) $@ "$$(yosys -V) $$(verilator --version) $(SMOKE_CASE)" -o $(FULL)/smoke/sim.log -- \
	  $(BUILD)/synth/$(TOP).json $(SIM_SRC) $(TB_SRC) $(wildcard tests/cases/$(SMOKE_CASE)/*) \
	  flow/netlist_filelist.sh

$(FULL)/smoke.done: $(FULL)/smoke.hash
	rm -rf $(FULL)/smoke
	mkdir -p $(FULL)/smoke
	yosys -q -l $(FULL)/smoke/yosys.log -p "read_json $(BUILD)/synth/$(TOP).json; \
	  write_verilog -noattr $(FULL)/smoke/$(TOP)_netlist.v"
	flow/netlist_filelist.sh $(FULL)/smoke/$(TOP)_netlist.v $(FULL)/smoke/cells > $(FULL)/smoke/netlist.f
	TB_LOG=$(FULL)/smoke/sim.log tb/run_case.sh -f $(FULL)/smoke/netlist.f $(SMOKE_CASE) > /dev/null
	touch $@

# FOUR-STATE RUN
XCHECK_LIST       := tb/dut_icarus.list
XCHECK_CASE_FILES  = $(foreach name,$(shell awk 'NF && $$1 !~ /^\#/ {print $$1}' $(XCHECK_LIST)), \
                       $(wildcard tests/cases/$(name)/*))

full-xcheck: $(FULL)/xcheck.done

$(FULL)/xcheck.hash: FORCE
	@$(STAMP) $@ "$$(iverilog -V 2>&1 | head -n 1)" -o $(FULL)/xcheck/sim.log -- \
	  $(RTL_SRC) $(SIM_SRC) $(TB_SRC) $(XCHECK_CASE_FILES)

$(FULL)/xcheck.done: $(FULL)/xcheck.hash
	rm -rf $(FULL)/xcheck
	mkdir -p $(FULL)/xcheck
	tb/run_icarus.sh > $(FULL)/xcheck/runs.txt 2>&1 || { tail -n 5 $(FULL)/xcheck/runs.txt; exit 1; }
	cat build/tb/logs/$(basename $(notdir $(XCHECK_LIST)))-icarus/*.log > $(FULL)/xcheck/sim.log
	grep -q 'PASS  control outputs known' $(FULL)/xcheck/sim.log
	touch $@

# FULL-LENGTH RUN
# The full-length case under Verilator, with the rates it reaches set against the specification's.
LONG_CASE     ?= long_full_rate
LONG_PLUSARGS ?=

full-long: $(FULL)/long.done

$(FULL)/long.hash: FORCE
	@$(STAMP) $@ "$$(verilator --version) $(LONG_CASE) $(LONG_PLUSARGS)" -o $(FULL)/long/long.txt -- \
	  $(RTL_SRC) $(SIM_SRC) $(TB_SRC) $(wildcard tests/cases/$(LONG_CASE)/*) flow/long_run.sh \
	  flow/long_report.py flow/array_monitor.sv model/src/arrival.h

$(FULL)/long.done: $(FULL)/long.hash
	flow/long_run.sh $(FULL)/long $(LONG_CASE) $(LONG_PLUSARGS)
	touch $@

# The same at 38 PRBs, set through CARRIER_PRBS by the case. It reuses the testbench build above.
LONG_38_CASE     ?= long_carrier_38
LONG_38_PLUSARGS ?=

full-long-38: $(FULL)/long_38.done

$(FULL)/long_38.hash: FORCE
	@$(STAMP) $@ "$$(verilator --version) $(LONG_38_CASE) $(LONG_38_PLUSARGS)" -o $(FULL)/long_38/long.txt -- \
	  $(RTL_SRC) $(SIM_SRC) $(TB_SRC) $(wildcard tests/cases/$(LONG_38_CASE)/*) flow/long_run.sh \
	  flow/long_report.py flow/array_monitor.sv model/src/arrival.h

$(FULL)/long_38.done: $(FULL)/long_38.hash
	flow/long_run.sh $(FULL)/long_38 $(LONG_38_CASE) $(LONG_38_PLUSARGS)
	touch $@

# RESOURCES AGAINST RELEASE 2.0
# Synthesis flattens the image, so a second one keeps buf_ctl, the precode array and the framers
# as modules of their own. read_slang names every instance's module after its path.
UNIT_MODULES := buf_ctl\$$* precode\$$* link_framer\$$*

full-resources: $(FULL)/resources.done

$(FULL)/resources.hash: $(FULL)/synth.done FORCE
	@$(STAMP) $@ "$$(yosys -V) $(UNIT_MODULES)" -o $(FULL)/resources/resources.txt -- \
	  $(RTL_SRC) $(CELLS_BB) $(BUILD)/synth/stat.txt flow/resource_table.py

# A failed synthesis leaves the statistics of an earlier one behind, so its exit code is read first.
$(FULL)/resources.done: $(FULL)/resources.hash
	@[ "$$(cat $(FULL)/synth.rc 2>/dev/null)" = 0 ] || { echo "FAIL: synthesis did not succeed"; exit 1; }
	rm -rf $(FULL)/resources
	mkdir -p $(FULL)/resources
	yosys -q -l $(FULL)/resources/yosys.log -p "read_slang --keep-hierarchy --empty-blackboxes -v $(CELLS_BB) $(RTL_SRC) \
	  --top $(TOP); setattr -mod -set keep_hierarchy 1 $(UNIT_MODULES); synth_ecp5 -top $(TOP) -nowidelut; \
	  tee -q -o $(FULL)/resources/units.txt stat" > /dev/null
	python3 flow/resource_table.py --image $(BUILD)/synth/stat.txt --units $(FULL)/resources/units.txt \
	  --out $(FULL)/resources/resources.txt
	touch $@

# BITSTREAM
# The update and fallback images carry their own USERCODE, so the flash check tells them apart.
USERCODE_UPDATE   := 0x00020100
USERCODE_FALLBACK := 0x0002F100

full-bit: $(FULL)/$(TOP).bit

$(FULL)/bit.hash: $(BUILD)/pnr/seed$(SEED)/pnr.done FORCE
	@$(STAMP) $@ "$$(ecppack --version 2>&1) $(USERCODE_UPDATE)" -o $(FULL)/$(TOP).bit -- $(BUILD)/pnr/seed$(SEED)/$(TOP).config

$(FULL)/$(TOP).bit: $(FULL)/bit.hash
	ecppack --compress --usercode $$(printf %d $(USERCODE_UPDATE)) --input $(BUILD)/pnr/seed$(SEED)/$(TOP).config --bit $@.tmp
	mv $@.tmp $@

# FALLBACK IMAGE
# The same top level with FALLBACK set, on the committed seed. It must meet timing as well.
FALLBACK_DIR        := $(FULL)/fallback
FALLBACK_CLOCK_LIST ?= flow/clocks_fallback.txt
TOP_FILE            ?= rtl/top/$(TOP).sv

full-fallback: $(FALLBACK_DIR)/$(TOP).bit

$(FALLBACK_DIR)/fallback.hash: FORCE
	@$(STAMP) $@ "$$(yosys -V) $$(nextpnr-ecp5 --version 2>&1) $$(ecppack --version 2>&1) $(SEED) $(USERCODE_FALLBACK)" \
	  -o $(FALLBACK_DIR)/$(TOP).bit -- $(RTL_SRC) $(CELLS_BB) $(LPF) $(FLOORPLAN) $(FALLBACK_CLOCK_LIST) $(CROSSING_RULES) \
	  scripts/pnr_report.py scripts/crossings.py

$(FALLBACK_DIR)/$(TOP).bit: $(FALLBACK_DIR)/fallback.hash
	@grep -Eq 'parameter[^;]*\<FALLBACK\>' $(TOP_FILE) 2>/dev/null || { \
	  echo "FAIL: $(TOP_FILE) has no FALLBACK parameter, so the fallback image cannot be built"; exit 1; }
	rm -f $(@D)/timing.txt $(@D)/crossings.txt $(@D)/report.json $(@D)/$(TOP).config
	yosys -l $(@D)/yosys.log -p "read_slang --empty-blackboxes -v $(CELLS_BB) $(RTL_SRC) --top $(TOP) \
	  -G FALLBACK=1; synth_ecp5 -top $(TOP) -nowidelut -json $(@D)/$(TOP).json" > /dev/null
	echo "nextpnr-ecp5 $(DEVICE) --seed $(SEED) --placer static --lpf $(LPF) --pre-place $(FLOORPLAN)" > $(@D)/command.txt
	FLOORPLAN_SCOPE=fallback timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(@D)/$(TOP).json --lpf $(LPF) \
	  --seed $(SEED) --placer static --pre-place $(FLOORPLAN) --log $(@D)/nextpnr.log --report $(@D)/report.json --detailed-timing-report \
	  --write $(@D)/routed.json --textcfg $(@D)/$(TOP).config > /dev/null 2>&1 || true
	python3 scripts/pnr_report.py --report $(@D)/report.json --log $(@D)/nextpnr.log --clocks $(FALLBACK_CLOCK_LIST) \
	  --command $(@D)/command.txt --name fallback --excerpt $(@D)/timing.txt > /dev/null
	python3 scripts/crossings.py --report $(@D)/report.json --netlist $(@D)/routed.json --log $(@D)/nextpnr.log \
	  --rules $(CROSSING_RULES) --name fallback --out $(@D)/crossings.txt > /dev/null
	ecppack --compress --usercode $$(printf %d $(USERCODE_FALLBACK)) --input $(@D)/$(TOP).config --bit $@.tmp
	mv $@.tmp $@

# FLASH IMAGE
# Dual-boot layout: the update image boots from address 0, the fallback image is the golden one.
FLASH_MBIT    ?= 128
FALLBACK_ADDR ?= 0x800000

full-flash: $(FULL)/flash.bin

$(FULL)/flash.hash: $(FULL)/$(TOP).bit $(FALLBACK_DIR)/$(TOP).bit FORCE
	@$(STAMP) $@ "$$(ecpmulti --help 2>&1 | head -n 3) $(FLASH_MBIT) $(FALLBACK_ADDR)" -o $(FULL)/flash.bin -- \
	  $(FULL)/$(TOP).bit $(FALLBACK_DIR)/$(TOP).bit flow/flash_image.sh flow/flash_check.py flow/flash_content.sh

$(FULL)/flash.bin: $(FULL)/flash.hash
	rm -f $(FULL)/flash.txt $(FULL)/flash_content.txt
	flow/flash_image.sh $(FULL)/$(TOP).bit $(FALLBACK_DIR)/$(TOP).bit $(FLASH_MBIT) $(FALLBACK_ADDR) $@.tmp
	python3 flow/flash_check.py --image $@.tmp --update $(FULL)/$(TOP).bit --fallback $(FALLBACK_DIR)/$(TOP).bit \
	  --mbit $(FLASH_MBIT) --golden $(FALLBACK_ADDR) --out $(FULL)/flash.txt
	flow/flash_content.sh $@.tmp $(FULL)/$(TOP).bit $(FALLBACK_DIR)/$(TOP).bit $(FLASH_MBIT) $(FALLBACK_ADDR) \
	  $(FULL)/flash_content.txt
	mv $@.tmp $@

# RUN RECORD
# Copies the short reports into the run folder. The note of cause and fix is written by hand.
full-record:
	@mkdir -p $(RUN_DIR)
	@for seed in $(PNR_ORDER); do \
	  [ ! -f $(BUILD)/pnr/seed$$seed/timing.txt ] || cp $(BUILD)/pnr/seed$$seed/timing.txt $(RUN_DIR)/seed$$seed-timing.txt; \
	done
	@for file in $(BUILD)/pnr/seed$(SEED)/crossings_summary.txt:crossings.txt \
	             $(BUILD)/pnr/seed$(SEED)/placement.png:placement.png \
	             $(BUILD)/pnr/seed$(SEED)/placement.txt:placement.txt \
	             $(FULL)/closure.txt:closure.txt $(FULL)/selftest.txt:selftest.txt \
	             $(FULL)/coverage/coverage.txt:coverage.txt $(FULL)/long/long.txt:long.txt \
	             $(FULL)/long_38/long.txt:long_38.txt $(FULL)/resources/resources.txt:resources.txt \
	             $(FALLBACK_DIR)/timing.txt:fallback-timing.txt $(FULL)/flash.txt:flash.txt \
	             $(FULL)/flash_content.txt:flash_content.txt \
	             $(FULL)/summary.txt:summary.txt; do \
	  [ ! -f $${file%%:*} ] || cp $${file%%:*} $(RUN_DIR)/$${file##*:}; \
	done
	@[ ! -f $(FULL)/smoke/sim.log ] || tail -n 3 $(FULL)/smoke/sim.log > $(RUN_DIR)/smoke.txt
	@[ ! -f $(FULL)/xcheck/sim.log ] || grep -E 'control outputs|^PASS$$|^FAIL' $(FULL)/xcheck/sim.log > $(RUN_DIR)/xcheck.txt
	@echo "run record in $(RUN_DIR)"

FORCE:
