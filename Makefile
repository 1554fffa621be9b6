# GNSS ENGINE BUILD
# Every result is rebuilt from committed files; build/ holds all outputs.

BUILD_DIR ?= build
SIGNOFF_CONFIG := signoff/gnss_engine.toml

include tools/tools.mk
include tools/sim.mk

.PHONY: all ci model-check cases-check twiddle-check bench mutants signoff image feed-points feed-points-check

all: place

# MODEL AND GENERATED FILES
model-check:
	python3 model/test_model.py

cases-check:
	python3 model/gen_cases.py --check

twiddle-check:
	python3 scripts/gen_twiddle.py --check

# SIGN-OFF
SIGNOFF_CORES ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/mutants

# The whole sign-off of revision A from a clean checkout, the project's own checks that it
# does not make (scan shift on the routed netlist, the four-state reset run, the routed
# floorplan and utilization check, the clock report at the SRAM pins and port registers), and
# the hand-off views with their check.
signoff: feed-points-check signoff-A
	$(MAKE) scan-sim SCAN_NETLIST=$(STAGE_DIR)/final.v
	$(MAKE) xcheck check-routed clock-report views-check

# IR FEED POINTS
# Generated from the routed layout; the committed file must match the layout that sign-off reads.
POWER_TOML := signoff/gnss_engine_power.toml

feed-points: $(STAGE_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(STAGE_DIR)/final.def -o $(POWER_TOML)

feed-points-check: $(STAGE_DIR)/final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(STAGE_DIR)/final.def -o $(POWER_TOML) --check

# LAYOUT PICTURES
image: $(STAGE_DIR)/6_place.def $(STAGE_DIR)/final.def
	DEF_FILE=$(STAGE_DIR)/6_place.def IMAGE_FILE=doc/images/gnss_engine_A_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(STAGE_DIR)/image.log 2>&1
	DEF_FILE=$(STAGE_DIR)/final.def IMAGE_FILE=doc/images/gnss_engine_A_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl >> $(STAGE_DIR)/image.log 2>&1

# CONTINUOUS INTEGRATION
ci: model-check cases-check twiddle-check lint bench mutants xcheck xcheck-fault flow-ci scan-sim scan-sim-fault
