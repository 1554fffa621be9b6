# Exported: BUILD_DIR REVISION SYNTH PNR EQCHECK SIGNOFF STAGE_DIR SYNTH_DIR
# Targets: synth floorplan place check-flow eqcheck early check-floorplan check-floorplan-fault check-flow-fault flow-ci
#          cts route eco finish gds clock-report check-routed signoff-A signoff-B views views-check reset-report corners

BUILD_DIR ?= build
REVISION ?= A
DESIGN := gnss_engine
PYTHON ?= python3
THREADS ?= 8
comma := ,
FLOW_COMMON := flow/settings.tcl flow/wire_rc.tcl flow/extract.tcl

SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR REVISION THREADS

SYNTH_DIR := $(BUILD_DIR)/$(DESIGN)/synth
STAGE_DIR := $(BUILD_DIR)/$(DESIGN)/$(REVISION)
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach size,512x64 512x32 64x64,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')

# CONTENT STAMPS
# A stage's .inputs file holds the hashes of what it reads and is rewritten only when they change, so a stage
# is redone on a change of content, not of dates.
# The stamp is written under a name of its own first, since the two revisions' sign-off runs check revision A's
# stamps at the same time.
define hash_inputs
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^) $(1) | sed 's| .*/| |'; echo "$(2)"; } > $$new; \
	  cmp -s $$new $@ || mv $$new $@; rm -f $$new
endef

.PHONY: FORCE synth floorplan place check-flow eqcheck early check-floorplan check-floorplan-fault check-flow-fault \
  flow-ci cts route eco finish gds clock-report check-routed signoff-A signoff-B
FORCE:

# SYNTHESIS
$(SYNTH_DIR)/inputs: design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl /opt/signoff/sdc.tcl FORCE
	$(call hash_inputs,$(CELL_LIB) $(MACRO_LIBS))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(DESIGN) $(FUNC_SDC) \
	  $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|^cells\|^area" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(DESIGN).v

# The same synthesis with the modules kept, for the size of each unit.
UNIT_DIR := $(BUILD_DIR)/$(DESIGN)/synth_units
.PHONY: synth-units
synth-units: $(SYNTH_DIR)/inputs
	@mkdir -p $(UNIT_DIR)
	$(SYNTH) tools/synth_unit.tcl $(UNIT_DIR) $(DESIGN) $(FUNC_SDC) $(addprefix +incdir+,$(RTL_INCLUDES)) \
	  $(RTL_FILES) > $(UNIT_DIR)/synth.log 2>&1 || { tail -30 $(UNIT_DIR)/synth.log; exit 1; }

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
PNR_RUN = $(PNR) -exit flow/$(1).tcl > $(STAGE_DIR)/$(1).log 2>&1 || { tail -30 $(STAGE_DIR)/$(1).log; exit 1; }

# Revision B starts from revision A's routed layout and skips the macro and scan-swap stages, which A's layout
# already holds.
BASE_DIR := $(BUILD_DIR)/$(DESIGN)/A
ifeq ($(REVISION),B)
FLOORPLAN_START := $(BASE_DIR)/final.odb
PINS_START := $(STAGE_DIR)/1_floorplan.odb
PDN_START := $(STAGE_DIR)/3_pins.odb
$(BASE_DIR)/final.odb: FORCE
	$(MAKE) --no-print-directory finish REVISION=A
else
FLOORPLAN_START := $(SYNTH_DIR)/$(DESIGN).v
PINS_START := $(STAGE_DIR)/2_macros.odb
PDN_START := $(STAGE_DIR)/4_scan_swap.odb
endif

$(STAGE_DIR)/1_floorplan.inputs: $(FLOORPLAN_START) $(FLOW_COMMON) flow/floorplan.tcl $(FUNC_SDC) FORCE
	$(call hash_inputs)
$(STAGE_DIR)/1_floorplan.odb: $(STAGE_DIR)/1_floorplan.inputs
	SYNTH_NETLIST=$(SYNTH_DIR)/$(DESIGN).v $(call PNR_RUN,floorplan)

$(STAGE_DIR)/2_macros.inputs: $(STAGE_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/macros.tcl FORCE
	$(call hash_inputs)
$(STAGE_DIR)/2_macros.odb: $(STAGE_DIR)/2_macros.inputs
	$(call PNR_RUN,macros)

$(STAGE_DIR)/3_pins.inputs: $(PINS_START) $(FLOW_COMMON) flow/pins.tcl FORCE
	$(call hash_inputs)
$(STAGE_DIR)/3_pins.odb: $(STAGE_DIR)/3_pins.inputs
	$(call PNR_RUN,pins)

$(STAGE_DIR)/4_scan_swap.inputs: $(STAGE_DIR)/3_pins.odb $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(call hash_inputs)
$(STAGE_DIR)/4_scan_swap.odb: $(STAGE_DIR)/4_scan_swap.inputs
	$(call PNR_RUN,scan_swap)

$(STAGE_DIR)/5_pdn.inputs: $(PDN_START) $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call hash_inputs)
$(STAGE_DIR)/5_pdn.odb: $(STAGE_DIR)/5_pdn.inputs
	$(call PNR_RUN,pdn)

SCAN_STITCH ?= 1
export SCAN_STITCH
ifeq ($(REVISION),B)
PLACE_SCRIPTS := flow/place_b.tcl flow/spares_b.tcl
else
PLACE_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/ties.tcl flow/spares.tcl \
  flow/metal_revision.tcl
endif
$(STAGE_DIR)/6_place.inputs: $(STAGE_DIR)/5_pdn.odb $(FLOW_COMMON) flow/place.tcl $(PLACE_SCRIPTS) FORCE
	$(call hash_inputs,$(LIB_INPUTS),stitch $(SCAN_STITCH))
$(STAGE_DIR)/6_place.odb $(STAGE_DIR)/6_place.def $(STAGE_DIR)/6_place.v &: $(STAGE_DIR)/6_place.inputs
	$(call PNR_RUN,place)
	@head -3 $(STAGE_DIR)/6_place_timing.txt

floorplan: $(STAGE_DIR)/5_pdn.odb
place: $(STAGE_DIR)/6_place.def

# CLOCK TREE TO GDS
# The tree reads the constraints again once it stands, and so does every later stage, so both the SDC and the
# helper that it sources are inputs.
SDC_INPUTS := $(FUNC_SDC) /opt/signoff/sdc.tcl
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach size,512x64 512x32 64x64,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
LAYOUT_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)
LIB_INPUTS := $(CELL_LIB) $(MACRO_LIBS) $(FAST_LIBS) $(LAYOUT_CELL_LIBS)
EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

CTS_SCRIPTS := $(if $(filter B,$(REVISION)),flow/cts_b.tcl,flow/tree.tcl flow/scan_order.tcl)
$(STAGE_DIR)/7_cts.inputs: $(STAGE_DIR)/6_place.odb $(FLOW_COMMON) flow/cts.tcl $(CTS_SCRIPTS) $(SDC_INPUTS) FORCE
	$(call hash_inputs,$(LIB_INPUTS))
$(STAGE_DIR)/7_cts.odb: $(STAGE_DIR)/7_cts.inputs
	$(call PNR_RUN,cts)
	@grep -h "ahead of the registers\|delay buffers" $(STAGE_DIR)/cts.log || echo "the tree of revision A is kept"
	@head -3 $(STAGE_DIR)/7_cts_timing.txt

$(STAGE_DIR)/8_route.inputs: $(STAGE_DIR)/7_cts.odb $(FLOW_COMMON) flow/route.tcl $(SDC_INPUTS) FORCE
	$(call hash_inputs,$(LIB_INPUTS))
$(STAGE_DIR)/8_route.odb: $(STAGE_DIR)/8_route.inputs
	$(call PNR_RUN,route)
	@grep -h "GRT-9010\|DRT-9910\|ANT-0002" $(STAGE_DIR)/route.log | tail -3

$(STAGE_DIR)/9_eco.inputs: $(STAGE_DIR)/8_route.odb $(FLOW_COMMON) flow/eco.tcl flow/sram_taps.tcl $(SDC_INPUTS) FORCE
	$(call hash_inputs,$(LIB_INPUTS) $(EXTRACTION_RULES))
$(STAGE_DIR)/9_eco.odb: $(STAGE_DIR)/9_eco.inputs
	$(call PNR_RUN,eco)
	@cat $(STAGE_DIR)/9_eco_timing.txt | grep -v "^$$"

$(STAGE_DIR)/10_shift.inputs: $(STAGE_DIR)/9_eco.odb $(FLOW_COMMON) flow/eco.tcl $(SDC_INPUTS) $(SHIFT_SDC) FORCE
	$(call hash_inputs,$(LIB_INPUTS) $(EXTRACTION_RULES))
$(STAGE_DIR)/10_shift.odb: $(STAGE_DIR)/10_shift.inputs
	ECO_MODE=shift $(PNR) -exit flow/eco.tcl > $(STAGE_DIR)/eco_shift.log 2>&1 || { tail -30 $(STAGE_DIR)/eco_shift.log; exit 1; }
	@cat $(STAGE_DIR)/10_shift_timing.txt | grep -v "^$$"

# With LAYOUT=eco the final layout comes from the metal-only ECO of tools/eco.mk instead.
ifeq ($(LAYOUT),flow)
$(STAGE_DIR)/final.inputs: $(STAGE_DIR)/10_shift.odb $(FLOW_COMMON) flow/finish.tcl $(SDC_INPUTS) FORCE
	$(call hash_inputs,$(LIB_INPUTS) $(EXTRACTION_RULES))
$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def $(STAGE_DIR)/final.v &: $(STAGE_DIR)/final.inputs
	$(call PNR_RUN,finish)
	@head -3 $(STAGE_DIR)/final_timing.txt
endif

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(STAGE_DIR)/final.def $(STAGE_DIR)/final_partial.gds && mv $(STAGE_DIR)/final_partial.gds $@

cts: $(STAGE_DIR)/7_cts.odb
route: $(STAGE_DIR)/8_route.odb
eco: $(STAGE_DIR)/10_shift.odb
finish: $(STAGE_DIR)/final.def
gds: $(STAGE_DIR)/final.gds

# ROUTED REPORTS
clock-report: $(STAGE_DIR)/final.odb
	STAGE=final $(PNR) -exit scripts/clock_report.tcl > $(STAGE_DIR)/clock_report.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/clock_report.log; exit 1; }
	@cat $(STAGE_DIR)/final_clocks.txt

check-routed: $(STAGE_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --stage routed --chains --revision $(REVISION) $(STAGE_DIR)/final.def

# RESET DISTRIBUTION
.PHONY: reset-report
reset-report: $(STAGE_DIR)/final.odb
	@for mode in func shift; do \
	  MODE=$$mode $(PNR) -exit scripts/reset_report.tcl > $(STAGE_DIR)/reset_report_$$mode.log 2>&1 \
	    || { tail -20 $(STAGE_DIR)/reset_report_$$mode.log; exit 1; }; \
	  cat $(STAGE_DIR)/reset_report_$$mode.txt; \
	done

# FLOW TIMING BY MODE AND CORNER
# The routed layout timed the way sign-off times it, one mode and one corner a session, for the correlation
# table of the run record. corners/ holds the kit's cell library, which sign-off reads, and corners_platform/
# the flow platform's older revision of it.
CORNER_NAMES := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
CORNER_REPORTS := $(foreach name,$(CORNER_NAMES),$(STAGE_DIR)/corners/$(name).txt)
PLATFORM_CORNER_REPORTS := $(foreach name,$(CORNER_NAMES),$(STAGE_DIR)/corners_platform/$(name).txt)

$(STAGE_DIR)/corners/%.txt: $(STAGE_DIR)/final.odb flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_INPUTS)
	@mkdir -p $(dir $@)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PNR) -exit flow/corners.tcl \
	  > $(STAGE_DIR)/corners/$*.log 2>&1 || { tail -20 $(STAGE_DIR)/corners/$*.log; exit 1; }

$(STAGE_DIR)/corners_platform/%.txt: $(STAGE_DIR)/final.odb flow/corners.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) \
  $(SDC_INPUTS)
	@mkdir -p $(dir $@)
	CELL_LIBERTY=platform MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(PNR) -exit flow/corners.tcl \
	  > $(STAGE_DIR)/corners_platform/$*.log 2>&1 || { tail -20 $(STAGE_DIR)/corners_platform/$*.log; exit 1; }

.PHONY: corners
corners: $(CORNER_REPORTS) $(PLATFORM_CORNER_REPORTS)
	@cat $^

# HAND-OFF VIEWS
# Each corner's timing view and parasitics come from a session with that corner alone. The timing views read a
# copy of the functional constraints without the driving cells, which the model would otherwise count into every
# arc from an input. The abstract, the netlist and the signed-off constraints come from a session of their own.
VIEWS_DIR := $(STAGE_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC := $(STAGE_DIR)/$(DESIGN)_model.sdc
BLOCK_VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN).,lef v func.sdc)
SHIFT_VIEW_SDC := $(VIEWS_DIR)/$(DESIGN).shift.sdc
LIBERTY_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
SPEF_VIEWS := $(LIBERTY_VIEWS:.lib=.spef)

.PHONY: views views-check

$(VIEW_SDC): $(FUNC_SDC)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm $@; exit 1; }

$(BLOCK_VIEW_FILES) &: $(STAGE_DIR)/final.odb $(FLOW_COMMON) flow/views.tcl $(SDC_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	BLOCK_VIEWS=1 $(PNR) -exit flow/views.tcl > $(STAGE_DIR)/views_block.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/views_block.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(STAGE_DIR)/final.odb $(VIEW_SDC) $(FLOW_COMMON) flow/views.tcl \
  $(SDC_INPUTS)
	CORNER=$* $(PNR) -exit flow/views.tcl > $(STAGE_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/views_$*.log; exit 1; }
	@grep -h "^worst slack" $(STAGE_DIR)/views_$*.log | sed 's/^/$*: /'

$(SHIFT_VIEW_SDC): $(STAGE_DIR)/final.odb $(FLOW_COMMON) flow/views.tcl $(SDC_INPUTS) $(SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	MODE_VIEW=shift $(PNR) -exit flow/views.tcl > $(STAGE_DIR)/views_shift.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/views_shift.log; exit 1; }

views: $(BLOCK_VIEW_FILES) $(SHIFT_VIEW_SDC) $(LIBERTY_VIEWS) $(SPEF_VIEWS)

# The check must also fail on two planted faults: the slow model without the pin irq, and the abstract with no
# shape on irq.
BAD_VIEWS_DIR = $(STAGE_DIR)/views_bad
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --netlist $(VIEWS_DIR)/$(DESIGN).v --sdc $(VIEWS_DIR)/$(DESIGN).func.sdc
views-check: views
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/$(DESIGN).lef $(LIBERTY_VIEWS)
	$(PYTHON) scripts/check_views.py --netlist $(VIEWS_DIR)/$(DESIGN).v --sdc $(SHIFT_VIEW_SDC) --lef $(VIEWS_DIR)/$(DESIGN).lef
	@rm -rf $(BAD_VIEWS_DIR) && mkdir -p $(BAD_VIEWS_DIR)
	@awk '/^ *pin\("irq"\) *\{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  { print }' $(VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.lib > $(BAD_VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.lib
	@sed '/^  PIN irq$$/,/^  END irq$$/{/^    PORT$$/,/^    END$$/d}' $(VIEWS_DIR)/$(DESIGN).lef > $(BAD_VIEWS_DIR)/$(DESIGN).lef
	@for fault in lib lef; do \
	  if [ $$fault = lib ]; then set -- --lef $(VIEWS_DIR)/$(DESIGN).lef $(BAD_VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.lib; \
	  else set -- --lef $(BAD_VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.lib; fi; \
	  $(VIEWS_CHECK) "$$@" > $(BAD_VIEWS_DIR)/$$fault.txt; status=$$?; \
	  grep "^FAIL" -A1 $(BAD_VIEWS_DIR)/$$fault.txt; \
	  [ $$status -eq 1 ] && grep -q "irq" $(BAD_VIEWS_DIR)/$$fault.txt \
	    || { echo "views check ended with $$status on a $$fault without irq"; exit 1; }; \
	done; echo "views check fails as expected on both planted faults"

# SIGN-OFF OF REVISION A
# The configuration names its files under build/, so this target refuses another build folder rather than
# judge old files there.
signoff-A: $(STAGE_DIR)/final.gds
	@[ "$(BUILD_DIR)" = build ] || { echo "sign-off reads build/, not $(BUILD_DIR)"; exit 1; }
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)

# SIGN-OFF OF REVISION B
signoff-B: $(STAGE_DIR)/final.gds
	@[ "$(BUILD_DIR)" = build ] || { echo "sign-off reads build/, not $(BUILD_DIR)"; exit 1; }
	@[ "$(REVISION)" = B ] || { echo "signoff-B needs REVISION=B"; exit 1; }
	$(SIGNOFF) run signoff/$(DESIGN)_b.toml $(SIGNOFF_FLAGS)

# FLOW CHECKS
# Fails on a gap in the constraints, a name that matches nothing, an illegal macro or a loose supply.
UNMATCHED := STA-0349|STA-0351|STA-0363|STA-0366|STA-0471|STA-0473|not found
check-flow: $(STAGE_DIR)/6_place.odb $(FUNC_SDC) $(SHIFT_SDC)
	@for mode in func shift; do \
	  MODE=$$mode $(PNR) -exit flow/check.tcl > $(STAGE_DIR)/check_$$mode.log 2>&1 \
	    || { grep -h "FAULT\|Error" $(STAGE_DIR)/check_$$mode.log; exit 1; }; \
	  if grep -E "$(UNMATCHED)" $(STAGE_DIR)/check_$$mode.log; then \
	    echo "constraints of $$mode name objects that do not exist"; exit 1; fi; \
	  tail -1 $(STAGE_DIR)/check_$$mode.log; \
	done

# EQUIVALENCE
# The placed netlist, with scan_en held at 0 and the scan outputs taken off both sides, against the RTL. The
# checker refuses links and inputs in its own folder, so it runs in the real folder with inputs one below.
EQ_DIR = $(realpath $(STAGE_DIR))/eqcheck
EQ_DB ?= $(STAGE_DIR)/6_place.odb
EQ_SYNTH_DIR ?= $(SYNTH_DIR)
EQ_RTL_FILES ?= $(RTL_FILES)
eqcheck: $(EQ_DB) $(EQ_SYNTH_DIR)/$(DESIGN).v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(addprefix -I ,$(RTL_INCLUDES)) $(EQ_RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	EQ_DB=$(EQ_DB) EQ_NETLIST=$(EQ_DIR)/in/net.v $(PNR) -exit tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(EQ_SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found; then \
	  echo "note: the RTL leaves some values open (x, undriven or case pragmas in ref.found), so they match any value"; \
	  echo dont_care > $(EQ_DIR)/golden_x; else echo free > $(EQ_DIR)/golden_x; fi
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@CELL_LIB@|$(CELL_LIB)|' -e "s|@GOLDEN_X@|$$(cat $(EQ_DIR)/golden_x)|" \
	  -e "s|@MACRO_LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(MACRO_LIBS),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
	  [ $$status -eq 0 ] || { echo "eqcheck ended with $$status: only 0 passes"; exit 1; }

# SIGN-OFF BEFORE ROUTING
early: $(STAGE_DIR)/6_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(STAGE_DIR)/6_place.def

# FLOORPLAN AND SCAN TARGETS
CHAINS ?= $(SCAN_STITCH)
check-floorplan: $(STAGE_DIR)/6_place.def
	$(PYTHON) scripts/check_floorplan.py $(if $(filter 1,$(CHAINS)),--chains) \
	  $(addprefix --known-miss ,$(FLOORPLAN_KNOWN_MISSES)) $(STAGE_DIR)/6_place.def

# PLANTED FAULTS
# Both checks must fail on a bad input. The floorplan check's whole report is compared, the flow check's by
# the kind of each fault, since cell names follow the netlist.
check-floorplan-fault:
	@$(PYTHON) scripts/check_floorplan.py --chains --settings tests/cases/floorplan_bad/settings.tcl \
	  tests/cases/floorplan_bad/bad.def > $(BUILD_DIR)/floorplan_bad.txt; status=$$?; \
	  [ $$status -eq 1 ] || { echo "floorplan check ended with $$status on a bad floorplan"; exit 1; }; \
	  diff tests/cases/floorplan_bad/expected.txt $(BUILD_DIR)/floorplan_bad.txt && echo "floorplan check fails as expected"

FAULT_DIR = $(BUILD_DIR)/$(DESIGN)/$(REVISION)_fault
check-flow-fault: $(STAGE_DIR)/6_place.odb
	@FAULT_DIR=$(FAULT_DIR) $(PNR) -exit tests/cases/flow_bad/plant.tcl > $(BUILD_DIR)/flow_bad_plant.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/flow_bad_plant.log; exit 1; }
	@REVISION=$(REVISION)_fault CHECK_SDC=tests/cases/flow_bad/bad.sdc $(PNR) -exit flow/check.tcl \
	  > $(BUILD_DIR)/flow_bad.log 2>&1 && { echo "flow check passed a design with planted faults"; exit 1; }; \
	  while read -r pattern; do \
	    grep -qE "$$pattern" $(BUILD_DIR)/flow_bad.log || { echo "flow check missed: $$pattern"; exit 1; }; \
	  done < tests/cases/flow_bad/expected.txt; \
	  grep -E "FAULT|$(UNMATCHED)" $(BUILD_DIR)/flow_bad.log; echo "flow check fails as expected"

flow-ci: synth place check-flow check-floorplan eqcheck early check-floorplan-fault check-flow-fault
