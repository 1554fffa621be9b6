# SIMULATION AND LINT
# The simulator runs the bench with the kit's SRAM models and our own clock-gate model.
# Sign-off runs the same bench in Verilator with models of its own.

SIM ?= poppy sim
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tb/cells/sg13g2_slgcp_1.sv tb/cells/sg13g2_tiehi.sv tb/cells/sg13g2_tielo.sv \
              tb/cells/sg13g2_mux2_1.sv
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ":") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# One simulation for each entry of the bench's plusargs, named like sign-off's runs. A failed RTL assertion leaves
# BENCH PASS in the log and only sets the simulator's exit code, so both are read.
sim: $(RTL_FILES) $(BENCH_FILES) design.json
	@mkdir -p $(BUILD_DIR)/sim
	@for entry in $(BENCH_PLUSARGS); do \
	  arguments=$$(echo $$entry | tr ':' ' '); \
	  name=$$(echo $$entry | tr -d '+' | tr ':' ','); \
	  $(SIM) --top gnss_engine_tb +define+FUNCTIONAL -Itb --timescale 1ns/1ps \
	    $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $$arguments > $(BUILD_DIR)/sim/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code = 0 ] && tail -1 $(BUILD_DIR)/sim/$$name.log | grep -qx "BENCH PASS"; then echo "PASS $$name"; \
	  else tail -20 $(BUILD_DIR)/sim/$$name.log; echo "FAIL $$name"; exit 1; fi; \
	done

# Warnings in the kit's SRAM models are not ours and are passed over; any in the RTL fails.
lint:
	@mkdir -p $(BUILD_DIR)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module gnss_engine \
	  tools/lint.vlt $(SIM_MODELS) $(RTL_FILES) > $(BUILD_DIR)/lint/lint.log 2>&1 || { cat $(BUILD_DIR)/lint/lint.log; exit 1; }
	@! grep -E "^%(Error|Warning-[A-Z]+: (rtl|tb)/)" $(BUILD_DIR)/lint/lint.log
	@echo "lint clean"

.PHONY: sim lint

# SCAN SHIFT SIMULATION
# The placed netlist runs with cell models written from the kit's Liberty functions and the kit's SRAM
# models, in zero delay. The chain lengths come from tracing the netlist, and the bench must see its pattern
# after exactly that many shifts on every chain.
SCAN_NETLIST ?= $(STAGE_DIR)/6_place.v
SCAN_DIR = $(STAGE_DIR)/scan_$(notdir $(basename $(SCAN_NETLIST)))
SRAM_MODELS := $(filter $(KIT_SRAM)/%,$(SIM_MODELS))
SCAN_BENCH := tests/scan/gnss_scan_tb.sv
SCAN_SIM = $(SIM) --top gnss_scan_tb +define+FUNCTIONAL --timescale 1ns/1ps $(SRAM_MODELS) $(SCAN_DIR)/cells.v

$(SCAN_DIR)/cells.v: $(SCAN_NETLIST) scripts/liberty_models.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/liberty_models.py --liberty $(CELL_LIB) --netlist $(SCAN_NETLIST) \
	  --extern 'RM_IHPSG13_1P_*' -o $@

$(SCAN_DIR)/chains.json $(SCAN_DIR)/chains.args &: $(SCAN_NETLIST) scripts/scan_chains.py scripts/liberty_models.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --liberty $(CELL_LIB) --json $(SCAN_DIR)/chains.json \
	  --plusargs $(SCAN_DIR)/chains.args $(SCAN_NETLIST) > $(SCAN_DIR)/chains.log \
	  || { grep -m 20 FAULT $(SCAN_DIR)/chains.log; tail -1 $(SCAN_DIR)/chains.log; exit 1; }
	@grep "^chain\|^scan" $(SCAN_DIR)/chains.log

scan-sim: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.args $(SCAN_BENCH)
	$(SCAN_SIM) $(SCAN_NETLIST) $(SCAN_BENCH) -f $(SCAN_DIR)/chains.args > $(SCAN_DIR)/scan_sim.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/scan_sim.log; exit 1; }
	@cat $(SCAN_DIR)/scan_sim.log
	@tail -1 $(SCAN_DIR)/scan_sim.log | grep -qx "SCAN PASS" || { echo "scan shift run did not end with SCAN PASS"; exit 1; }

# Each planted fault must fail both the chain trace and the shift run, with the message that
# tests/scan/faults.txt gives for it. The bench keeps the chain lengths of the good netlist.
SCAN_FAULT_DIR = $(SCAN_DIR)/fault
scan-sim-fault: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.json $(SCAN_DIR)/chains.args $(SCAN_BENCH)
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	python3 tests/scan/plant_fault.py $(SCAN_DIR)/chains.json $(SCAN_NETLIST) $(SCAN_FAULT_DIR)
	@while read -r fault check pattern; do \
	  log=$(SCAN_FAULT_DIR)/$$fault.$$check.log; \
	  if [ ! -f $$log ]; then \
	    if [ $$check = trace ]; then \
	      python3 scripts/scan_chains.py --liberty $(CELL_LIB) $(SCAN_FAULT_DIR)/$$fault.v > $$log 2>&1; \
	    else \
	      $(SCAN_SIM) $(SCAN_FAULT_DIR)/$$fault.v $(SCAN_BENCH) -f $(SCAN_DIR)/chains.args > $$log 2>&1; \
	    fi; \
	    status=$$?; \
	    if [ $$status -eq 0 ] || tail -1 $$log | grep -qx "SCAN PASS"; then \
	      echo "scan fault $$fault: the $$check run passed"; exit 1; fi; \
	  fi; \
	  grep -qE "$$pattern" $$log || { echo "scan fault $$fault: the $$check run did not report: $$pattern"; \
	    tail -5 $$log; exit 1; }; \
	  echo "scan fault $$fault: the $$check run fails as expected: $$(grep -m 1 -oE "$$pattern" $$log)"; \
	done < tests/scan/faults.txt

# FOUR-STATE RESET CHECK
XCHECK_DIR = $(BUILD_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/gnss_xcheck_tb.sv
XCHECK_SIM = $(SIM) --top gnss_xcheck_tb +define+FUNCTIONAL --timescale 1ns/1ps $(SIM_MODELS)

xcheck: $(RTL_FILES) $(XCHECK_BENCH)
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) $(RTL_FILES) $(XCHECK_BENCH) > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@cat $(XCHECK_DIR)/xcheck.log
	@tail -1 $(XCHECK_DIR)/xcheck.log | grep -qx "XCHECK PASS" || { echo "four-state run did not end with XCHECK PASS"; exit 1; }

xcheck-fault: $(RTL_FILES) $(XCHECK_BENCH)
	@rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault
	python3 tests/xcheck/plant_fault.py --output $(XCHECK_DIR)/fault/rtl --list $(XCHECK_DIR)/fault/files.f $(RTL_FILES)
	@$(XCHECK_SIM) -f $(XCHECK_DIR)/fault/files.f $(XCHECK_BENCH) > $(XCHECK_DIR)/fault/xcheck.log 2>&1 \
	  && { echo "four-state run passed RTL with a reset removed"; exit 1; }; \
	  grep -q "axi_bvalid is unknown" $(XCHECK_DIR)/fault/xcheck.log \
	    || { tail -10 $(XCHECK_DIR)/fault/xcheck.log; echo "four-state run failed, but not on axi_bvalid"; exit 1; }; \
	  grep -m 1 "axi_bvalid is unknown" $(XCHECK_DIR)/fault/xcheck.log; echo "four-state check fails as expected"

.PHONY: scan-sim scan-sim-fault xcheck xcheck-fault

# WINDOW ACCESS MUTANTS
# Every mutant of the list runs the window runs on its own copy of rtl/, and is killed when one of them does
# not end with BENCH PASS. An unchanged copy runs beside them and must pass, or the harness is at fault.
# A failed RTL assertion does not stop the bench from printing BENCH PASS, so the control must also exit with 0.
WINDOW_MUTANT_LIST := tests/mutants/window_slverr.txt
WINDOW_MUTANT_DIR = $(BUILD_DIR)/window_mutants
WINDOW_MUTANT_RUNS := +test=window_during_solve:+metal_revision=4 +test=solver_only:+metal_revision=4
WINDOW_MUTANT_JOBS := 4
WINDOW_MUTANT_SIM = $(SIM) --threads 1 --build-threads 1 --top gnss_engine_tb +define+FUNCTIONAL -Itb \
  --timescale 1ns/1ps $(SIM_MODELS) $(patsubst rtl/%,$(WINDOW_MUTANT_DIR)/$$1/rtl/%,$(RTL_FILES)) $(BENCH_FILES)

window-mutants: $(RTL_FILES) $(BENCH_FILES) $(WINDOW_MUTANT_LIST) tests/mutants/apply_mutant.py
	@rm -rf $(WINDOW_MUTANT_DIR) && mkdir -p $(WINDOW_MUTANT_DIR)
	@names=$$(python3 tests/mutants/apply_mutant.py --list $(WINDOW_MUTANT_LIST) --names) || exit 1; \
	python3 tests/mutants/apply_mutant.py --list $(WINDOW_MUTANT_LIST) --output $(WINDOW_MUTANT_DIR)/control || exit 1; \
	for name in $$names; do \
	  python3 tests/mutants/apply_mutant.py --list $(WINDOW_MUTANT_LIST) --mutant $$name \
	    --output $(WINDOW_MUTANT_DIR)/$$name || exit 1; \
	done; \
	\
	for name in control $$names; do \
	  for entry in $(WINDOW_MUTANT_RUNS); do echo $$name $$entry; done; \
	done | xargs -n 2 -P $(WINDOW_MUTANT_JOBS) sh -c ' \
	  run=$(WINDOW_MUTANT_DIR)/$$1/$$(echo $$2 | tr -d + | tr : ,); \
	  start=$$(date +%s%N); \
	  $(WINDOW_MUTANT_SIM) --status $$run.status $$(echo $$2 | tr : " ") > $$run.log 2>&1; \
	  echo $$? > $$run.exit; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$run.ms' window-mutant-run; \
	\
	status=0; \
	for name in control $$names; do \
	  killed=; message=; lost=; milliseconds=0; \
	  for entry in $(WINDOW_MUTANT_RUNS); do \
	    label=$$(echo $$entry | tr -d + | tr : ,); \
	    run=$(WINDOW_MUTANT_DIR)/$$name/$$label; \
	    milliseconds=$$((milliseconds + $$(cat $$run.ms 2>/dev/null || echo 0))); \
	    if ! head -1 $$run.status 2>/dev/null | grep -q "^ran"; then \
	      tail -5 $$run.log; lost="$$lost $$label"; continue; \
	    fi; \
	    if ! tail -1 $$run.log | grep -qx "BENCH PASS" || { [ $$name = control ] && [ "$$(cat $$run.exit)" != 0 ]; }; then \
	      killed="$$killed $$label"; \
	      [ -n "$$message" ] || message=$$(grep -m 1 "^BENCH FAIL" $$run.log || grep -m 1 "^ERROR" $$run.log \
	        || echo "exit $$(cat $$run.exit) after: $$(tail -1 $$run.log)"); \
	    fi; \
	  done; \
	  message=$$(echo "$$message" | sed "s|$(WINDOW_MUTANT_DIR)/$$name/||" | cut -c 1-100); \
	  seconds=$$(printf "%d.%01d" $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))); \
	  if [ -n "$$lost" ]; then echo "$$name NOT JUDGED, did not start:$$lost"; status=1; \
	  elif [ $$name = control ] && [ -n "$$killed" ]; then echo "control FAILED in$$killed, $$seconds s: $$message"; status=1; \
	  elif [ $$name = control ]; then echo "control passes every run, $$seconds s"; \
	  elif [ -n "$$killed" ]; then echo "$$name killed by$$killed, $$seconds s: $$message"; \
	  else echo "$$name SURVIVED, $$seconds s"; status=1; fi; \
	done; \
	exit $$status

.PHONY: window-mutants

# UNIT BENCHES
# The capture unit and the AXI link each run alone with the RTL files they need. Both benches reach inside their
# units, so they run on the RTL only.
CAPTURE_BENCH := tests/capture/gnss_capture_tb.sv
CAPTURE_RTL := rtl/gnss_sync.sv rtl/gnss_clock_gate.sv rtl/gnss_sram_512x64.sv rtl/gnss_sample_fifo.sv rtl/gnss_capture.sv
CAPTURE_SIM = $(SIM) --top gnss_capture_tb +define+FUNCTIONAL --timescale 1ns/1ps $(SIM_MODELS)
LINK_BENCH := tests/link/gnss_link_tb.sv
LINK_RTL := rtl/gnss_pkg.sv rtl/gnss_reset_sync.sv rtl/gnss_clock_gate.sv rtl/gnss_axi_slave.sv \
            rtl/gnss_metal_revision.sv rtl/gnss_regs.sv
LINK_SIM = $(SIM) --top gnss_link_tb +define+FUNCTIONAL --timescale 1ns/1ps $(SIM_MODELS)

capture-bench: $(CAPTURE_RTL) $(CAPTURE_BENCH)
	@mkdir -p $(BUILD_DIR)/capture_bench
	$(CAPTURE_SIM) $(CAPTURE_RTL) $(CAPTURE_BENCH) > $(BUILD_DIR)/capture_bench/capture_bench.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/capture_bench/capture_bench.log; exit 1; }
	@cat $(BUILD_DIR)/capture_bench/capture_bench.log
	@tail -1 $(BUILD_DIR)/capture_bench/capture_bench.log | grep -qx "BENCH PASS" \
	  || { echo "capture bench did not end with BENCH PASS"; exit 1; }

link-bench: $(LINK_RTL) $(LINK_BENCH)
	@mkdir -p $(BUILD_DIR)/link_bench
	$(LINK_SIM) $(LINK_RTL) $(LINK_BENCH) > $(BUILD_DIR)/link_bench/link_bench.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/link_bench/link_bench.log; exit 1; }
	@cat $(BUILD_DIR)/link_bench/link_bench.log
	@tail -1 $(BUILD_DIR)/link_bench/link_bench.log | grep -qx "BENCH PASS" \
	  || { echo "link bench did not end with BENCH PASS"; exit 1; }

.PHONY: capture-bench link-bench

# RESET CROSSING MUTANTS
# Each mutant undoes one mend by which a domain learns of another's reset at the edge at which it takes effect.
# Every mutant's copy of rtl/ runs both unit benches, and is killed when one of them does not end with BENCH PASS.
# The mutants of RESET_MUTANT_ENGINE_MUTANTS also run the top-level bench's reset_link run, whose last sweep
# shows them at the ports. The unchanged copy runs every one of these beside them and must also exit with 0,
# as in window-mutants. A mutant that the list gives a reason to survive must survive, and is reported so.
RESET_MUTANT_LIST := tests/mutants/reset_capture.txt
RESET_MUTANT_DIR = $(BUILD_DIR)/reset_capture_mutants
RESET_MUTANT_RUNS := capture link
RESET_MUTANT_ENGINE_MUTANTS := bank_ready_unqualified
RESET_MUTANT_ENGINE_RUN := $(filter +test=reset_link:%,$(BENCH_PLUSARGS))
RESET_MUTANT_JOBS := 4
RESET_MUTANT_COPY = $(patsubst rtl/%,$(RESET_MUTANT_DIR)/$$1/rtl/%,$(1))
RESET_MUTANT_CAPTURE_SIM = $(CAPTURE_SIM) --threads 1 --build-threads 1 $(call RESET_MUTANT_COPY,$(CAPTURE_RTL)) \
  $(CAPTURE_BENCH)
RESET_MUTANT_LINK_SIM = $(LINK_SIM) --threads 1 --build-threads 1 $(call RESET_MUTANT_COPY,$(LINK_RTL)) $(LINK_BENCH)
RESET_MUTANT_ENGINE_SIM = $(SIM) --threads 1 --build-threads 1 --top gnss_engine_tb +define+FUNCTIONAL -Itb \
  --timescale 1ns/1ps $(SIM_MODELS) $(call RESET_MUTANT_COPY,$(RTL_FILES)) $(BENCH_FILES)
RESET_MUTANT_RUNS_OF = runs="$(RESET_MUTANT_RUNS)"; \
  case " control $(RESET_MUTANT_ENGINE_MUTANTS) " in *" $$name "*) runs="$$runs reset_link";; esac

reset-capture-mutants: $(CAPTURE_RTL) $(LINK_RTL) $(RTL_FILES) $(CAPTURE_BENCH) $(LINK_BENCH) $(BENCH_FILES) \
  design.json $(RESET_MUTANT_LIST) tests/mutants/apply_mutant.py
	@rm -rf $(RESET_MUTANT_DIR) && mkdir -p $(RESET_MUTANT_DIR)
	@[ -n "$(RESET_MUTANT_ENGINE_RUN)" ] || { echo "design.json lists no reset_link run"; exit 1; }
	@names=$$(python3 tests/mutants/apply_mutant.py --list $(RESET_MUTANT_LIST) --names) || exit 1; \
	survivors=" $$(python3 tests/mutants/apply_mutant.py --list $(RESET_MUTANT_LIST) --survivors | tr '\n' ' ') " \
	  || exit 1; \
	python3 tests/mutants/apply_mutant.py --list $(RESET_MUTANT_LIST) --output $(RESET_MUTANT_DIR)/control || exit 1; \
	for name in $$names; do \
	  python3 tests/mutants/apply_mutant.py --list $(RESET_MUTANT_LIST) --mutant $$name \
	    --output $(RESET_MUTANT_DIR)/$$name || exit 1; \
	done; \
	\
	for name in control $$names; do \
	  $(RESET_MUTANT_RUNS_OF); \
	  for entry in $$runs; do echo $$name $$entry; done; \
	done | xargs -n 2 -P $(RESET_MUTANT_JOBS) sh -c ' \
	  run=$(RESET_MUTANT_DIR)/$$1/$$2; \
	  start=$$(date +%s%N); \
	  if [ $$2 = capture ]; then $(RESET_MUTANT_CAPTURE_SIM) --status $$run.status > $$run.log 2>&1; \
	  elif [ $$2 = link ]; then $(RESET_MUTANT_LINK_SIM) --status $$run.status > $$run.log 2>&1; \
	  else $(RESET_MUTANT_ENGINE_SIM) --status $$run.status $(subst :, ,$(RESET_MUTANT_ENGINE_RUN)) \
	    > $$run.log 2>&1; fi; \
	  echo $$? > $$run.exit; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$run.ms' reset-mutant-run; \
	\
	status=0; \
	for name in control $$names; do \
	  killed=; message=; lost=; milliseconds=0; \
	  $(RESET_MUTANT_RUNS_OF); \
	  for label in $$runs; do \
	    run=$(RESET_MUTANT_DIR)/$$name/$$label; \
	    milliseconds=$$((milliseconds + $$(cat $$run.ms 2>/dev/null || echo 0))); \
	    if ! head -1 $$run.status 2>/dev/null | grep -q "^ran"; then \
	      tail -5 $$run.log; lost="$$lost $$label"; continue; \
	    fi; \
	    if ! tail -1 $$run.log | grep -qx "BENCH PASS" || { [ $$name = control ] && [ "$$(cat $$run.exit)" != 0 ]; }; then \
	      killed="$$killed $$label"; \
	      [ -n "$$message" ] || message=$$(grep -m 1 "^BENCH FAIL" $$run.log || grep -m 1 "^ERROR" $$run.log \
	        || echo "exit $$(cat $$run.exit) after: $$(tail -1 $$run.log)"); \
	    fi; \
	  done; \
	  message=$$(echo "$$message" | sed "s|$(RESET_MUTANT_DIR)/$$name/||" | cut -c 1-110); \
	  seconds=$$(printf "%d.%01d" $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))); \
	  if [ -n "$$lost" ]; then echo "$$name NOT JUDGED, did not start:$$lost"; status=1; \
	  elif [ $$name = control ] && [ -n "$$killed" ]; then echo "control FAILED in$$killed, $$seconds s: $$message"; status=1; \
	  elif [ $$name = control ]; then echo "control passes every run, $$seconds s"; \
	  elif [ -n "$$killed" ] && [ "$${survivors#* $$name }" != "$$survivors" ]; then \
	    echo "$$name killed by$$killed, $$seconds s, but listed as surviving: $$message"; status=1; \
	  elif [ -n "$$killed" ]; then echo "$$name killed by$$killed, $$seconds s: $$message"; \
	  elif [ "$${survivors#* $$name }" != "$$survivors" ]; then echo "$$name SURVIVED as listed, $$seconds s"; \
	  else echo "$$name SURVIVED, $$seconds s"; status=1; fi; \
	done; \
	exit $$status

.PHONY: reset-capture-mutants
