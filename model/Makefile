ROOT     := $(abspath ..)
BUILD    ?= build
OUT      := $(if $(filter /%,$(BUILD)),$(BUILD),$(ROOT)/$(BUILD))/model
CASES    := $(ROOT)/tests/cases

CXX      ?= g++
CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -Wpedantic -ffp-contract=off -MMD -MP

LIB_SRC  := $(wildcard src/*.cpp)
GEN_SRC  := $(wildcard casegen/*.cpp)
TEST_SRC := $(wildcard tests/*.cpp)

OBJ      := $(OUT)/obj
LIB_OBJ  := $(LIB_SRC:%.cpp=$(OBJ)/%.o)
GEN_OBJ  := $(GEN_SRC:%.cpp=$(OBJ)/%.o)
TEST_OBJ := $(TEST_SRC:%.cpp=$(OBJ)/%.o)
EVM_OBJ  := $(OBJ)/evm/evm.o

LIB      := $(OUT)/libdlrp.a
CASEGEN  := $(OUT)/casegen
EVM      := $(OUT)/evm
TESTS    := $(OUT)/model_tests

# Scenario and seed of every committed case
SCENARIOS := full_rate:1 stalls:2 errors:3 late_early_dup:4 lost_port:5 late_last_group:6 \
             weights_late:7 late_group0:8 long_full_rate:9 catch_up:10 split_ports:11 \
             split_points:12 group13:13 beyond_carrier:14 oversize_frames:15 \
             carrier_11:16 carrier_24:17 carrier_38:18 carrier_51:19 carrier_1:20 carrier_53:21 \
             change_56_24:22 change_24_56:23 change_56_53:24 change_56_1:25 long_carrier_38:26

.PHONY: all test cases check-cases evm clean

all: $(CASEGEN) $(EVM) $(TESTS)

$(OBJ)/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIB): $(LIB_OBJ)
	$(AR) rcs $@ $^

$(CASEGEN): $(GEN_OBJ) $(LIB)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(EVM): $(EVM_OBJ) $(LIB)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(TESTS): $(TEST_OBJ) $(LIB)
	$(CXX) $(CXXFLAGS) -o $@ $^

test: $(TESTS)
	$(TESTS)

cases: $(CASEGEN)
	@set -e; for entry in $(SCENARIOS); do \
	  name=$${entry%%:*}; seed=$${entry##*:}; \
	  rm -rf $(CASES)/$$name; \
	  echo "casegen $$name seed $$seed"; \
	  $(CASEGEN) --scenario $$name --seed $$seed --out $(CASES)/$$name; \
	done

# Regenerates every case under build/ and fails if a committed case differs
check-cases: $(CASEGEN)
	@set -e; rm -rf $(OUT)/cases; for entry in $(SCENARIOS); do \
	  name=$${entry%%:*}; seed=$${entry##*:}; \
	  test -d $(CASES)/$$name || { echo "missing case $$name"; exit 1; }; \
	  $(CASEGEN) --scenario $$name --seed $$seed --out $(OUT)/cases/$$name; \
	  diff -r -q $(OUT)/cases/$$name $(CASES)/$$name; \
	done; echo "committed cases match the generator"

evm: $(EVM)
	@set -e; for nprb in 56 51 38 24 11; do $(EVM) --seed 1 --symbols 200 --nprb $$nprb; echo; done

clean:
	rm -rf $(OUT)

-include $(LIB_OBJ:.o=.d) $(GEN_OBJ:.o=.d) $(TEST_OBJ:.o=.d) $(EVM_OBJ:.o=.d)
