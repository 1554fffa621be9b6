# SIMULATION AND LINT
# The simulator runs the bench with the kit's SRAM models and our own clock-gate model.
# Sign-off runs the same bench in Verilator with models of its own.

SIM ?= poppy sim
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tb/cells/sg13g2_slgcp_1.sv
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=",1)[1].split()[0] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

sim: $(addprefix $(BUILD_DIR)/sim/,$(addsuffix .log,$(BENCH_RUNS)))
	@echo "simulator runs passed: $(BENCH_RUNS)"

$(BUILD_DIR)/sim/%.log: $(RTL_FILES) $(BENCH_FILES) design.json
	@mkdir -p $(BUILD_DIR)/sim
	$(SIM) --top gnss_engine_tb +define+FUNCTIONAL -Itb --timescale 1ns/1ps \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) +test=$* > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	@tail -1 $@.tmp | grep -qx "BENCH PASS" || (tail -20 $@.tmp; echo "run $* did not end with BENCH PASS"; exit 1)
	@mv $@.tmp $@

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module gnss_engine \
	  -Itb $(SIM_MODELS) $(RTL_FILES)

.PHONY: sim lint
