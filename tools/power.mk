# ACTIVITY FOR THE POWER BREAKDOWN
# The simulator runs the routed netlist without delays, with cell models written from the typical Liberty and the
# kit's SRAM models, and writes the toggles and levels of every pin of the block from a given time to the end of
# the run. Each workload window after the first therefore gets a run that counts from its start, and
# scripts/power_breakdown.py takes the windows apart. The first run counts the whole workload and gives the starts.

POWER_SIM ?= poppy sim
POWER_SIM_JOBS ?= 3
POWER_ACTIVITY = $(POWER_DIR)/activity
POWER_NETLIST = $(POWER_LAYOUT)/final.v
POWER_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SIM_RUN = $(POWER_SIM) --threads 1 --build-threads $(POWER_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL \
  $(SRAM_MODELS) $(POWER_ACTIVITY)/cells.v $(POWER_NETLIST)
POWER_WORKLOAD_RUN = $(POWER_SIM_RUN) -Itb $(BENCH_FILES) tests/power/gnss_power_probe.sv --top gnss_engine_tb \
  --top gnss_power_probe +test=workload +metal_revision=$(METAL_REVISION) --activity-scope gnss_engine_tb.dut

.PHONY: power-activity power-idle-activity

$(POWER_ACTIVITY)/arguments: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_NETLIST) +metal_revision=$(METAL_REVISION) idle $(POWER_IDLE_START_NS) $(POWER_IDLE_NS)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(POWER_ACTIVITY)/cells.v: $(POWER_NETLIST) scripts/liberty_models.py $(POWER_ACTIVITY)/arguments
	python3 scripts/liberty_models.py --liberty $(POWER_CELL_LIB) --netlist $(POWER_NETLIST) \
	  --extern 'RM_IHPSG13_1P_*' -o $@

# WORKLOAD
$(POWER_ACTIVITY)/whole.saif: $(POWER_ACTIVITY)/cells.v $(BENCH_FILES) tests/power/gnss_power_probe.sv
	@rm -f $@
	start=$$(date +%s); \
	$(POWER_WORKLOAD_RUN) --activity $@.partial > $(POWER_ACTIVITY)/whole.log 2>&1 \
	  || { tail -20 $(POWER_ACTIVITY)/whole.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(POWER_ACTIVITY)/whole.wall
	@grep -qx "BENCH PASS" $(POWER_ACTIVITY)/whole.log || { echo "the workload run did not pass"; exit 1; }
	@mv $@.partial $@

# One run for each window start, side by side, each judged by its exit code and the bench's pass line.
$(POWER_ACTIVITY)/windows.done: $(POWER_ACTIVITY)/whole.saif
	@rm -f $@
	python3 scripts/power_breakdown.py windows --activity $(POWER_ACTIVITY) > $(POWER_ACTIVITY)/windows.txt \
	  || { cat $(POWER_ACTIVITY)/windows.txt; exit 1; }
	xargs -P $(POWER_SIM_JOBS) -L 1 sh -c ' \
	  run=$(POWER_ACTIVITY)/from_$$0; start=$$(date +%s); rm -f $$run.saif; \
	  $(POWER_WORKLOAD_RUN) --activity $$run.saif --activity-from $$1 > $$run.log 2>&1; \
	  echo $$? > $$run.exit; echo $$(( $$(date +%s) - start )) > $$run.wall' < $(POWER_ACTIVITY)/windows.txt
	@while read -r name tick; do \
	  run=$(POWER_ACTIVITY)/from_$$name; \
	  [ "$$(cat $$run.exit)" = 0 ] && grep -qx "BENCH PASS" $$run.log \
	    || { tail -5 $$run.log; echo "the run from the start of $$name failed"; exit 1; }; \
	done < $(POWER_ACTIVITY)/windows.txt
	@touch $@

power-activity: $(POWER_ACTIVITY)/windows.done

# IDLE
# The window is counted from its start to the end of the run, where the bench stops.
$(POWER_ACTIVITY)/idle.saif: $(POWER_ACTIVITY)/cells.v tests/power/gnss_idle_tb.sv tests/cases/workload/setup.hex
	@rm -f $@
	start=$$(date +%s); \
	$(POWER_SIM_RUN) tests/power/gnss_idle_tb.sv --top gnss_idle_tb +idle_start_ns=$(POWER_IDLE_START_NS) \
	  +idle_ns=$(POWER_IDLE_NS) --activity $@.partial --activity-scope gnss_idle_tb.dut \
	  --activity-from $$(( $(POWER_IDLE_START_NS) * 1000 )) > $(POWER_ACTIVITY)/idle.log 2>&1 \
	  || { tail -20 $(POWER_ACTIVITY)/idle.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(POWER_ACTIVITY)/idle.wall
	@grep -qx "IDLE PASS" $(POWER_ACTIVITY)/idle.log || { echo "the idle run did not pass"; exit 1; }
	@mv $@.partial $@

power-idle-activity: $(POWER_ACTIVITY)/idle.saif
