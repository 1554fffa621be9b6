# GNSS ENGINE BUILD
# Every result is rebuilt from committed files; build/ holds all outputs.

BUILD_DIR ?= build
SIGNOFF_CONFIG := signoff/gnss_engine.toml

# Release 2.0 has new base layers, built by the flow from the RTL. LAYOUT=eco makes a metal-only change on the
# layouts of an earlier release instead (tools/eco.mk), as release 1.3 was made.
LAYOUT ?= flow
export LAYOUT

# Checks of the placement check that are known to miss, as its --known-miss takes them. The check fails when the
# list is wrong either way.
FLOORPLAN_KNOWN_MISSES ?=

# Checks of the spare report that are known to miss, as its --known-miss takes them. The report fails when the
# list is wrong either way.
SPARE_KNOWN_MISSES ?=

include tools/tools.mk
include tools/sim.mk
include tools/spares.mk
include tools/gatesim.mk
include tools/eco.mk

.PHONY: all ci model-check cases-check twiddle-check bench mutants signoff image correlation correlation-fault cell-breakdown cell-breakdown-fault pin-compare pin-compare-fault signoff-revision feed-points feed-points-check antenna-strict antenna-strict-fault antenna-run-bad

all: place

# MODEL AND GENERATED FILES
model-check:
	python3 model/test_model.py

cases-check:
	python3 model/gen_cases.py --check
	python3 tests/gatesim/gen_solve_case.py --check

twiddle-check:
	python3 scripts/gen_twiddle.py --check

# SIGN-OFF
SIGNOFF_CORES ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/mutants

# The whole sign-off of both revisions from a clean checkout. Both layouts are built by the flow, B from A's, and
# both are signed off side by side when the free memory holds two runs at the peak measured for one
# (SIGNOFF_PEAK_GIB, the README gives the figures). Each revision then gets the project's own checks that sign-off
# does not make (scan shift on the routed netlist, gate-level runs with delays, the routed floorplan and
# utilization check, the clock and reset reports, the strict antenna deck, equivalence of the routed netlist, the
# flow's slack beside sign-off's, the spares, the power breakdown) and its hand-off views with their check. Last,
# the pins of the two revisions are compared with each other and with release 1.3's.
SIGNOFF_PEAK_GIB ?= 16
SIGNOFF_JOBS ?= 5

signoff:
	$(MAKE) gds REVISION=A
	$(MAKE) gds REVISION=B
	$(MAKE) synth
	$(MAKE) -j$$($(PYTHON) scripts/peak_memory.py --fit $(SIGNOFF_PEAK_GIB)) signoff-revision-A signoff-revision-B \
	  SIGNOFF_FLAGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)"
	$(MAKE) xcheck antenna-strict-fault pin-compare pin-compare-fault pin-compare-release gatesim-fault metal-eco-fault \
	  eco-base-fault eco-rtl-check
	@cat $(BUILD_DIR)/signoff_A.memory $(BUILD_DIR)/signoff_B.memory

# RELEASE BARS
# signoff run --release on both revisions' layouts as make signoff left them, side by side, each into a folder of
# its own, so that the record run's parasitics stay for the gate-level runs and the power breakdown. A release run
# compares the figures with runs/signoff.csv, which make signoff SIGNOFF_FLAGS=--record writes first.
.PHONY: release-signoff
release-signoff:
	$(MAKE) -j2 release-signoff-A release-signoff-B

release-signoff-%:
	@[ "$(BUILD_DIR)" = build ] || { echo "sign-off reads build/, not $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/signoff_release
	$(PYTHON) scripts/peak_memory.py --record $(BUILD_DIR)/signoff_release/$*.memory -- \
	  $(SIGNOFF) run signoff/$(DESIGN)$(if $(filter B,$*),_b).toml --release -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff_release/$* > $(BUILD_DIR)/signoff_release/$*.log 2>&1; \
	  status=$$?; grep -h "^SIGNOFF\|FAIL\|ERROR" $(BUILD_DIR)/signoff_release/$*.log | grep -v "^ " | tail -20; exit $$status

# The sub-make's own -j is dropped, so that the runs of one revision follow each other.
signoff-revision-%:
	$(PYTHON) scripts/peak_memory.py --record $(BUILD_DIR)/signoff_$*.memory -- \
	  $(MAKE) -j1 --no-print-directory signoff-revision REVISION=$* > $(BUILD_DIR)/signoff_$*.log 2>&1 \
	  || { tail -40 $(BUILD_DIR)/signoff_$*.log; exit 1; }
	@grep -h "^SIGNOFF\|PASS\|FAIL" $(BUILD_DIR)/signoff_$*.log | grep -v "^ " | tail -40

signoff-revision: feed-points-check signoff-$(REVISION)
	$(MAKE) scan-sim SCAN_NETLIST=$(STAGE_DIR)/final.v
	$(MAKE) gatesim
	$(MAKE) check-routed clock-report reset-report views-check antenna-strict correlation spare-report
	$(MAKE) power-breakdown power-idle
	$(MAKE) eqcheck EQ_DB=$(STAGE_DIR)/final.odb

# NETS THE ECO CHANGED
# Every net of the ECO layout that differs from the base in pins or wires, with the nets that the detailed router
# moved on its own to clear a violation, which the stage's report does not name.
.PHONY: eco-routes
eco-routes: $(STAGE_DIR)/final.def
	$(PYTHON) scripts/eco_routes.py $(BASE_LAYOUTS)/$(REVISION)/final.def $(STAGE_DIR)/final.def \
	  -o $(STAGE_DIR)/eco_routes.txt

# STRICT ANTENNA CHECK
# A run-time copy of the kit's antenna deck that no longer counts a diode which only a higher
# metal joins, so that an antenna fault the stock deck passes shows. The copy stays in build/.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(STAGE_DIR)/antenna_strict

# $(1): the GDS, $(2): the report folder; the run fails on a marker or an unreadable report
define antenna_run
	@mkdir -p $(2)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" \
	  $(KIT_DECKS)/antenna.drc > $(2)/strict.drc
	klayout -b -r $(2)/strict.drc -rd input=$(abspath $(1)) -rd topcell=gnss_engine \
	  -rd report=$(abspath $(2))/antenna.lyrdb > $(2)/antenna.log 2>&1 || { tail -20 $(2)/antenna.log; exit 1; }
	python3 -c 'import sys; text = open(sys.argv[1]).read(); count = text.count("<item>"); \
	  print(f"strict antenna deck: {count} markers"); sys.exit(1 if count or "<categories>" not in text else 0)' \
	  $(2)/antenna.lyrdb
endef

antenna-strict: $(STAGE_DIR)/final.gds
	$(call antenna_run,$<,$(ANTENNA_DIR))

antenna-strict-fault:
	@mkdir -p $(ANTENNA_DIR)_fault
	python3 tests/cases/antenna_bad/make_gds.py $(ANTENNA_DIR)_fault/bad.gds
	@$(MAKE) --no-print-directory antenna-run-bad > $(ANTENNA_DIR)_fault/make.log 2>&1 \
	  && { echo "strict antenna check passed a gate under a bare plate"; exit 1; }; \
	  grep "markers" $(ANTENNA_DIR)_fault/make.log; echo "strict antenna check fails as expected"

antenna-run-bad:
	$(call antenna_run,$(ANTENNA_DIR)_fault/bad.gds,$(ANTENNA_DIR)_fault)

# IR FEED POINTS
# Generated from the routed layout; the committed file must match the layout that sign-off reads.
POWER_TOML := signoff/gnss_engine$(if $(filter B,$(REVISION)),_b)_power.toml

feed-points: $(STAGE_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(STAGE_DIR)/final.def --source "the routed DEF of revision $(REVISION)" -o $(POWER_TOML)

feed-points-check: $(STAGE_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(STAGE_DIR)/final.def --source "the routed DEF of revision $(REVISION)" -o $(POWER_TOML) --check

# FLOW AGAINST SIGN-OFF
# The flow's own slack for each mode and corner beside sign-off's on the same routed layout, and beside the flow's
# slack with the older cell library, which must not be negative. The first planted case is r06's layout timed
# before the flow took sign-off's Liberty and the LEF's via resistance. The second has one hold miss with the
# older library.
SIGNOFF_REPORT = $(BUILD_DIR)/signoff/$(DESIGN)$(if $(filter B,$(REVISION)),_b)/report.json

correlation: corners
	$(PYTHON) scripts/correlation.py $(STAGE_DIR)/corners $(SIGNOFF_REPORT) --older $(STAGE_DIR)/corners_platform

correlation-fault:
	@$(PYTHON) scripts/correlation.py tests/cases/correlation_bad/corners tests/cases/correlation_bad/report.json \
	  > $(BUILD_DIR)/correlation_bad.txt; status=$$?; tail -1 $(BUILD_DIR)/correlation_bad.txt; \
	  [ $$status -eq 1 ] || { echo "correlation check ended with $$status on slacks 0.3 ns apart"; exit 1; }; \
	  echo "correlation check fails as expected"
	@$(PYTHON) scripts/correlation.py tests/cases/older_library_bad/corners tests/cases/older_library_bad/report.json \
	  --older tests/cases/older_library_bad/corners_platform > $(BUILD_DIR)/older_library_bad.txt; status=$$?; \
	  tail -1 $(BUILD_DIR)/older_library_bad.txt; \
	  [ $$status -eq 1 ] && grep -q "older cell library are negative" $(BUILD_DIR)/older_library_bad.txt \
	    || { echo "correlation check ended with $$status on a negative slack with the older library"; exit 1; }; \
	  echo "older library check fails as expected"

# CELL BREAKDOWN
# The cells that layout adds to the synthesized netlist, by kind. The stage DEFs tell the repair inside global
# placement from setup repair, which names its buffers alike. Both ECO rounds count as the ECO stage.
cell-breakdown: $(STAGE_DIR)/final.v
	$(PYTHON) scripts/cell_breakdown.py $(SYNTH_DIR)/$(DESIGN).v $(STAGE_DIR)/final.v \
	  --stage place=$(STAGE_DIR)/6_place.def --stage cts=$(STAGE_DIR)/7_cts.def \
	  --stage route=$(STAGE_DIR)/8_route.def --stage eco=$(STAGE_DIR)/10_shift.def --trees largest

cell-breakdown-fault:
	@mkdir -p $(BUILD_DIR)
	@$(PYTHON) scripts/cell_breakdown.py tests/cases/cell_breakdown_bad/synth.v tests/cases/cell_breakdown_bad/routed.v \
	  > $(BUILD_DIR)/cell_breakdown_bad.txt; status=$$?; \
	  [ $$status -eq 1 ] || { echo "cell breakdown ended with $$status on cells of no known kind"; exit 1; }; \
	  diff tests/cases/cell_breakdown_bad/expected.txt $(BUILD_DIR)/cell_breakdown_bad.txt \
	    && echo "cell breakdown fails as expected"

# PIN COMPARISON
# Revision B's pins against revision A's, in the routed DEFs and the abstracts. The planted case moves the east
# pin irq and the north pin clk in a copy of B's DEF.
PIN_COMPARE = $(PYTHON) scripts/pin_compare.py $(BUILD_DIR)/$(DESIGN)/A/final.def
PIN_REPORT = $(BUILD_DIR)/$(DESIGN)/pin_compare.txt

pin-compare:
	$(MAKE) views REVISION=A
	$(MAKE) views REVISION=B
	$(PIN_COMPARE) $(BUILD_DIR)/$(DESIGN)/B/final.def \
	  --lef $(BUILD_DIR)/$(DESIGN)/A/views/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)/B/views/$(DESIGN).lef | tee $(PIN_REPORT)
	@grep -q "^PINS PASS" $(PIN_REPORT)

pin-compare-fault:
	@mkdir -p $(BUILD_DIR)/pin_compare_bad
	$(PYTHON) tests/cases/pin_compare_bad/move_pins.py $(BUILD_DIR)/$(DESIGN)/B/final.def $(BUILD_DIR)/pin_compare_bad/moved.def
	@$(PIN_COMPARE) $(BUILD_DIR)/pin_compare_bad/moved.def > $(BUILD_DIR)/pin_compare_bad/report.txt; status=$$?; \
	  cat $(BUILD_DIR)/pin_compare_bad/report.txt; \
	  [ $$status -eq 1 ] && grep -q "irq moved on the east edge" $(BUILD_DIR)/pin_compare_bad/report.txt \
	    && grep -q "clk is not its north pin" $(BUILD_DIR)/pin_compare_bad/report.txt \
	    || { echo "pin comparison ended with $$status on two moved pins"; exit 1; }; \
	  echo "pin comparison fails as expected"

# PINS AGAINST THE LAST RELEASE
# Each revision must be a drop-in for release 1.3 of the same revision: the same outline and every pin in the same
# place. runs/release_1_3_pins_A.def and _B.def hold release 1.3's outline and pins, written by
# scripts/def_pins.py from r11's routed DEFs, whose hashes they give. The planted case is revision A with the
# east pin irq and the north pin clk moved.
.PHONY: pin-compare-release pin-compare-release-fault
pin-compare-release:
	@for revision in A B; do \
	  echo "revision $$revision against release 1.3:"; \
	  $(PYTHON) scripts/pin_compare.py runs/release_1_3_pins_$$revision.def $(BUILD_DIR)/$(DESIGN)/$$revision/final.def \
	    --strip 0 || exit 1; \
	done

pin-compare-release-fault:
	@mkdir -p $(BUILD_DIR)/pin_compare_bad
	$(PYTHON) tests/cases/pin_compare_bad/move_pins.py runs/release_1_3_pins_A.def $(BUILD_DIR)/pin_compare_bad/moved_a.def
	@$(PYTHON) scripts/pin_compare.py runs/release_1_3_pins_A.def $(BUILD_DIR)/pin_compare_bad/moved_a.def --strip 0 \
	  > $(BUILD_DIR)/pin_compare_bad/release.txt; status=$$?; cat $(BUILD_DIR)/pin_compare_bad/release.txt; \
	  [ $$status -eq 1 ] && grep -q "irq moved on the east edge" $(BUILD_DIR)/pin_compare_bad/release.txt \
	    && grep -q "clk is not its north pin" $(BUILD_DIR)/pin_compare_bad/release.txt \
	    || { echo "release pin comparison ended with $$status on two moved pins"; exit 1; }; \
	  echo "release pin comparison fails as expected"

# LAYOUT PICTURES
image: $(STAGE_DIR)/6_place.def $(STAGE_DIR)/final.def
	DEF_FILE=$(STAGE_DIR)/6_place.def IMAGE_FILE=doc/images/gnss_engine_A_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(STAGE_DIR)/image.log 2>&1
	DEF_FILE=$(STAGE_DIR)/final.def IMAGE_FILE=doc/images/gnss_engine_A_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl >> $(STAGE_DIR)/image.log 2>&1
	$(PYTHON) scripts/unit_image.py $(STAGE_DIR)/final.def -o doc/images/gnss_engine_A_units.png
	$(MAKE) --no-print-directory finish REVISION=B
	$(PYTHON) scripts/unit_image.py $(BUILD_DIR)/$(DESIGN)/B/final.def -o doc/images/gnss_engine_B_units.png

# PICTURES OF THE METAL ECO
# A close-up of each revision's patch: the spare gates used, the logic they join and every net routed again, and
# METAL_REVISION bit 0's tie cells with the net's route before the ECO in grey.
ECO_IMAGE = $(PYTHON) scripts/eco_image.py $(BUILD_DIR)/$(DESIGN)/$(1)/final.def \
  $(BUILD_DIR)/$(DESIGN)/$(1)/12_metal_eco_report.txt -o doc/images/$(DESIGN)_$(1)_eco.png \
  --ties doc/images/$(DESIGN)_$(1)_eco_ties.png --base $(BASE_LAYOUTS)/$(1)/final.def

.PHONY: eco-image
eco-image:
	$(MAKE) --no-print-directory metal-eco REVISION=A
	$(MAKE) --no-print-directory metal-eco REVISION=B
	$(call ECO_IMAGE,A)
	$(call ECO_IMAGE,B)

# POWER BREAKDOWN
# Power of a routed layout at the typical corner with sign-off's parasitics, by class, unit and workload phase, and
# in idle, from activity that the simulator writes on the routed netlist (tools/power.mk). The whole workload must
# come within 2% of sign-off's power_mw; POWER_EXPLAIN states why a larger difference is accepted. The planted case
# is a workload log that lacks the end of the search, so two windows have no bound.
POWER_LAYOUT ?= $(STAGE_DIR)
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/$(DESIGN)$(if $(filter B,$(REVISION)),_b)
POWER_DIR ?= $(BUILD_DIR)/power/$(REVISION)
POWER_THREADS ?= 4
POWER_IDLE_START_NS ?= 20000
POWER_IDLE_NS ?= 200000
POWER_EXPLAIN ?=
POWER_REPORT = python3 scripts/power_breakdown.py --layout $(POWER_LAYOUT) --signoff $(POWER_SIGNOFF) \
  --threads $(POWER_THREADS)

include tools/power.mk

.PHONY: power-breakdown power-idle power-breakdown-fault

power-breakdown: $(POWER_ACTIVITY)/windows.done
	$(POWER_REPORT) workload --activity $(POWER_ACTIVITY) --out $(POWER_DIR)/workload \
	  $(if $(POWER_EXPLAIN),--explain "$(POWER_EXPLAIN)")

power-idle: $(POWER_ACTIVITY)/idle.saif
	$(POWER_REPORT) idle --activity $(POWER_ACTIVITY) --out $(POWER_DIR)/idle

power-breakdown-fault:
	@mkdir -p $(BUILD_DIR)
	@$(POWER_REPORT) workload --activity tests/cases/power_bad --out $(BUILD_DIR)/power_bad \
	  > $(BUILD_DIR)/power_bad.txt; status=$$?; cat $(BUILD_DIR)/power_bad.txt; \
	  [ $$status -eq 1 ] && grep -q "no FIGURE search_end_ns" $(BUILD_DIR)/power_bad.txt \
	    || { echo "power breakdown ended with $$status on a workload log without the end of the search"; exit 1; }; \
	  echo "power breakdown fails as expected"

# CONTINUOUS INTEGRATION
ci: model-check cases-check twiddle-check lint bench mutants xcheck xcheck-fault flow-ci scan-sim scan-sim-fault \
  antenna-strict-fault correlation-fault cell-breakdown-fault spare-report-fault metal-eco-fault eco-base-fault eco-rtl-check \
  window-mutants gatesim-judge-fault pin-compare-release-fault power-breakdown-fault capture-bench link-bench reset-capture-mutants
