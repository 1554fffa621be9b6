# METAL-ONLY RELEASE
# Release 1.3 is release 1.2's routed layout of each revision with a fix in metal and vias alone. With LAYOUT=eco
# the final layout of a revision comes from that base and its patch in eco/, and every check that reads
# $(STAGE_DIR)/final.* reads the ECO. LAYOUT=flow (the default since release 2.0) builds the layout from the RTL
# by the stages of tools.mk.
ECO ?= window_slverr
ECO_PATCH = eco/$(ECO)/layout_$(REVISION).patch

# BASE LAYERS
# The base is built from release 1.2's commit in a folder of its own, by that commit's own make and scripts, so
# that the released design stays buildable and nothing of today's tree leaks into it. The sub-make is given a
# clean environment, since the variables of this make would otherwise reach it.
BASE_RELEASE := 1.2
BASE_COMMIT := df4582b
BASE_ROOT := $(BUILD_DIR)/release_$(BASE_RELEASE)
BASE_LAYOUTS := $(BASE_ROOT)/build/$(DESIGN)
BASE_HASHES := runs/release_1_2_base.sha256
BASE_THREADS ?= 8
BASE_LOG = $(abspath $(BASE_ROOT))/base_$(1).log
BASE_MAKE = cd $(BASE_ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u BUILD_DIR -u REVISION \
  -u STAGE_DIR -u SYNTH_DIR -u THREADS -u LAYOUT $(MAKE) --no-print-directory THREADS=$(BASE_THREADS)

.PHONY: base-layers metal-eco eco-base-check eco-base-fault eco-rtl-check metal-eco-fault
.PRECIOUS: $(BASE_LAYOUTS)/%/final.gds

$(BASE_ROOT)/.commit:
	rm -rf $(BASE_ROOT) && mkdir -p $(BASE_ROOT)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_ROOT)
	git rev-parse $(BASE_COMMIT) > $@

# Revision B's base is built from A's, so the two are made in turn.
$(BASE_LAYOUTS)/A/final.gds: $(BASE_ROOT)/.commit
	$(BASE_MAKE) gds REVISION=A > $(call BASE_LOG,A) 2>&1 || { tail -30 $(call BASE_LOG,A); exit 1; }

$(BASE_LAYOUTS)/B/final.gds: $(BASE_ROOT)/.commit $(BASE_LAYOUTS)/A/final.gds
	$(BASE_MAKE) gds REVISION=B > $(call BASE_LOG,B) 2>&1 || { tail -30 $(call BASE_LOG,B); exit 1; }

base-layers: $(BASE_LAYOUTS)/$(REVISION)/final.gds

# The base must be release 1.2's layout exactly, so its DEF and GDS are compared with r10's by the hashes that
# the run record gives. The GDS hash leaves out the dates in its headers.
define base_check
	$(PYTHON) scripts/layout_hash.py --check $(1) $(2)/final.def=$(3)/final.def $(2)/final.gds=$(3)/final.gds
endef

eco-base-check: $(BASE_LAYOUTS)/$(REVISION)/final.gds
	$(call base_check,$(BASE_HASHES),$(REVISION),$(BASE_LAYOUTS)/$(REVISION))

# A base whose DEF has one cell moved by one site must be refused, and its GDS, written at another date than
# the recorded one, must match.
ECO_BASE_CASE_DIR = $(BUILD_DIR)/eco_base_bad
eco-base-fault:
	$(PYTHON) tests/cases/eco_base_bad/make_case.py $(ECO_BASE_CASE_DIR)
	@$(call base_check,$(ECO_BASE_CASE_DIR)/base.sha256,A,$(ECO_BASE_CASE_DIR)) > $(ECO_BASE_CASE_DIR)/check.txt; \
	  status=$$?; cat $(ECO_BASE_CASE_DIR)/check.txt; \
	  [ $$status -eq 1 ] && grep -q "^FAIL A/final.def" $(ECO_BASE_CASE_DIR)/check.txt \
	    && grep -q "^base A/final.gds matches" $(ECO_BASE_CASE_DIR)/check.txt \
	    || { echo "the base check ended with $$status on a base with a moved cell"; exit 1; }; \
	  echo "the base check refuses a changed base as expected"

# RTL CHANGE
# eco/NAME/rtl.patch is the fix as a diff of rtl/ between the base's commit and the release it made, and must stay
# that diff. Release 1.3 is commit cd4550d.
ECO_RELEASE_COMMIT ?= cd4550d
eco-rtl-check:
	@mkdir -p $(BUILD_DIR)
	git diff --no-prefix --no-color $(BASE_COMMIT) $(ECO_RELEASE_COMMIT) -- rtl/ > $(BUILD_DIR)/rtl_since_base.patch
	diff eco/$(ECO)/rtl.patch $(BUILD_DIR)/rtl_since_base.patch && echo "eco/$(ECO)/rtl.patch is the RTL change from $(BASE_COMMIT) to $(ECO_RELEASE_COMMIT)"

# ECO STAGE
# The router cures antennas with cells of its own unless it is held to metal bridges.
ECO_PNR_RUN = REVISION=$(1) ECO_PATCH=$(2) ECO_ROUTE_OPTIONS=-bridge_antennas $(PNR) -exit flow/metal_eco.tcl

ifeq ($(LAYOUT),eco)
$(STAGE_DIR)/11_base.odb: $(BASE_LAYOUTS)/$(REVISION)/final.gds $(BASE_HASHES) scripts/layout_hash.py
	@mkdir -p $(STAGE_DIR)
	$(call base_check,$(BASE_HASHES),$(REVISION),$(BASE_LAYOUTS)/$(REVISION)) > $(STAGE_DIR)/base_check.txt \
	  || { cat $(STAGE_DIR)/base_check.txt; exit 1; }
	@cat $(STAGE_DIR)/base_check.txt
	cp $(BASE_LAYOUTS)/$(REVISION)/final.odb $@

$(STAGE_DIR)/final.inputs: $(STAGE_DIR)/11_base.odb $(ECO_PATCH) flow/metal_eco.tcl $(FLOW_COMMON) $(SDC_INPUTS) FORCE
	$(call hash_inputs,$(LIB_INPUTS) $(EXTRACTION_RULES))

$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def $(STAGE_DIR)/final.v &: $(STAGE_DIR)/final.inputs
	$(call ECO_PNR_RUN,$(REVISION),$(ECO_PATCH)) > $(STAGE_DIR)/metal_eco.log 2>&1 \
	  || { grep -h "^REFUSED\|^FAULT" $(STAGE_DIR)/metal_eco.log; tail -5 $(STAGE_DIR)/metal_eco.log; exit 1; }
	@grep -h "^metal ECO" $(STAGE_DIR)/metal_eco.log
	@cat $(STAGE_DIR)/12_metal_eco_report.txt
endif

metal-eco: $(STAGE_DIR)/final.def

# PLANTED FAULT
# A patch that resizes one cell and adds another must be refused, with one line for each. The refusal comes
# before the database is read, so the case needs no layout.
ECO_FAULT_DIR = $(BUILD_DIR)/$(DESIGN)/$(REVISION)_eco_fault
metal-eco-fault:
	@mkdir -p $(ECO_FAULT_DIR)
	@$(call ECO_PNR_RUN,$(REVISION)_eco_fault,tests/cases/metal_eco_bad/bad.patch) > $(ECO_FAULT_DIR)/metal_eco_bad.log 2>&1 \
	  && { echo "the metal ECO took a patch that changes cells"; exit 1; }; \
	  while read -r pattern; do \
	    grep -qE "$$pattern" $(ECO_FAULT_DIR)/metal_eco_bad.log || { echo "metal ECO refusal missed: $$pattern"; exit 1; }; \
	  done < tests/cases/metal_eco_bad/expected.txt; \
	  grep -h "^REFUSED" $(ECO_FAULT_DIR)/metal_eco_bad.log; echo "metal ECO refuses the bad patch as expected"
