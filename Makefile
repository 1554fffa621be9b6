# GNSS ENGINE BUILD
# Every result is rebuilt from committed files; build/ holds all outputs.

BUILD_DIR ?= build
SIGNOFF_CONFIG := signoff/gnss_engine.toml

include tools/tools.mk
include tools/sim.mk

.PHONY: all ci model-check cases-check twiddle-check bench mutants signoff image

all: place

# MODEL AND GENERATED FILES
model-check:
	python3 model/test_model.py

cases-check:
	python3 model/gen_cases.py --check

twiddle-check:
	python3 scripts/gen_twiddle.py --check

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD_DIR)/signoff/mutants

signoff:
	signoff run $(SIGNOFF_CONFIG)

# LAYOUT PICTURE
image: $(STAGE_DIR)/6_place.def
	DEF_FILE=$< IMAGE_FILE=doc/images/gnss_engine_A_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_image.tcl > $(STAGE_DIR)/image.log 2>&1

# CONTINUOUS INTEGRATION
ci: model-check cases-check twiddle-check bench mutants flow-ci
