# Targets: spare-report spare-report-fault

# SPARE REPORT
# The spares, their reach and unit regions, and the routing room of a routed revision. The room comes from a fresh
# global route of the routed database in a scratch session, which never saves it. Neither target rebuilds the
# layout: a missing DEF or database fails the report. A layout after a metal-only ECO (LAYOUT=eco, or a revision
# named like A_eco) is reported as one whose spares may be wired into the logic. Base layers, where no spare is
# used, fail on the same faults either way.
SPARE_THREADS ?= 3
SPARE_FLAGS ?= $(addprefix --known-miss ,$(SPARE_KNOWN_MISSES))
SPARE_ECO = $(if $(filter eco,$(LAYOUT))$(filter %_eco,$(REVISION)),--eco)

.PHONY: spare-report spare-report-fault

spare-report:
	@rm -f $(STAGE_DIR)/route_room.txt $(STAGE_DIR)/spare_report.txt
	THREADS=$(SPARE_THREADS) $(PNR) -exit scripts/route_room.tcl > $(STAGE_DIR)/route_room.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/route_room.log; exit 1; }
	$(PYTHON) scripts/spare_report.py $(STAGE_DIR)/final.def --route-room $(STAGE_DIR)/route_room.txt \
	  --revision $(REVISION) $(SPARE_ECO) -o $(STAGE_DIR)/spare_report.txt $(SPARE_FLAGS)

# A planted layout must make the report fail on exactly its one fault, with every line of its expected.txt. The
# arguments are the case folder, the report's own options and the fault.
define SPARE_FAULT_RUN
@report=$(BUILD_DIR)/$(notdir $(1))/report.txt; mkdir -p $$(dirname $$report); \
  $(PYTHON) scripts/spare_report.py $(1)/bad.def --route-room $(1)/route_room.txt --settings $(1)/settings.tcl $(2) \
    -o $$report > /dev/null; status=$$?; \
  [ $$status -eq 1 ] || { cat $$report; echo "spare report ended with $$status $(3)"; exit 1; }; \
  while IFS= read -r line; do \
    grep -Fxq -- "$$line" $$report || { echo "spare report lacks: $$line"; exit 1; }; \
  done < $(1)/expected.txt; \
  grep -c "^FAIL" $$report | grep -qx 1 || { grep "^FAIL" $$report; \
    echo "spare report fails on more than the planted fault"; exit 1; }; \
  grep -A1 "^FAIL" $$report; echo "spare report fails as expected"
endef

# The first layout leaves the region of u_solver without spare flops. The second is one after a metal ECO whose
# used NOR2 has an input left open, while a tie cell of the same module ties nothing and the reach over the spares
# left misses its bound, neither of which may fail.
spare-report-fault:
	$(call SPARE_FAULT_RUN,tests/cases/spare_report_bad,,on a region without spare flops)
	$(call SPARE_FAULT_RUN,tests/cases/spare_report_used_bad,--eco,on a used spare with an open input)
