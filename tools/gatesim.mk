# GATE-LEVEL SIMULATION WITH DELAYS
# The routed netlist runs with the kit's cell and SRAM models, their specify blocks and timing checks, and an SDF
# written from sign-off's parasitics at the slow and at the fast corner. These targets read the routed layout and
# the parasitics as they stand and rebuild neither, so make finish and the sign-off run come first.

GATESIM_DIR = $(STAGE_DIR)/gatesim
GATESIM_NETLIST ?= $(STAGE_DIR)/final.v
GATESIM_ODB ?= $(STAGE_DIR)/final.odb
GATESIM_SPEF_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)$(if $(filter B,$(REVISION)),_b)/parasitics
GATESIM_CORNERS := slow_1p08V_125C fast_1p32V_m40C
GATESIM_THREADS ?= 4
GATESIM_SIM ?= poppy sim
METAL_REVISION ?= 1

# Without FUNCTIONAL the kit's SRAM models keep their specify blocks.
GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_MODELS := $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach size,512x64 512x32 64x64,$(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The slow corner runs on the late delays of its file and the fast corner on the early ones.
gatesim_delays = $(if $(findstring slow,$(1)),max,min)

.PHONY: gatesim gatesim-sdf gatesim-scan gatesim-func gatesim-fault
.PRECIOUS: $(GATESIM_DIR)/%.sdf $(GATESIM_DIR)/%.sdf.inputs

# SDF
# One session a corner, from the same layout and parasitics that sign-off timed. The stamp holds the hashes of
# what the writer reads, so a new layout or a new sign-off run writes the file again.
$(GATESIM_DIR)/%.sdf.inputs: FORCE
	@mkdir -p $(GATESIM_DIR)
	@for file in $(GATESIM_ODB) $(GATESIM_SPEF_DIR)/$*.spef; do \
	  [ -s $$file ] || { echo "$$file is missing: the runs need the routed layout and sign-off's parasitics"; exit 1; }; \
	done
	@sha256sum $(GATESIM_ODB) $(GATESIM_SPEF_DIR)/$*.spef scripts/write_sdf.tcl flow/settings.tcl $(FUNC_SDC) \
	  /opt/signoff/sdc.tcl $(GATESIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$*.lib \
	  $(foreach size,512x64 512x32 64x64,$(GATESIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(subst m40C,m55C,$*).lib) \
	  | sed 's| .*/| |' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(GATESIM_DIR)/%.sdf: $(GATESIM_DIR)/%.sdf.inputs scripts/write_sdf.tcl
	SDF_CORNER=$* SDF_ODB=$(GATESIM_ODB) SDF_SPEF=$(GATESIM_SPEF_DIR)/$*.spef SDF_FILE=$@.partial THREADS=$(GATESIM_THREADS) \
	  $(PNR) -exit scripts/write_sdf.tcl > $(GATESIM_DIR)/sdf_$*.log 2>&1 || { rm -f $@.partial; tail -20 $(GATESIM_DIR)/sdf_$*.log; exit 1; }
	@mv $@.partial $@
	@grep -h "^SDF" $(GATESIM_DIR)/sdf_$*.log

gatesim-sdf: $(foreach corner,$(GATESIM_CORNERS),$(GATESIM_DIR)/$(corner).sdf)

# NETLIST AND CHAINS
$(GATESIM_DIR)/netlist.inputs: FORCE
	@mkdir -p $(GATESIM_DIR)
	@[ -s $(GATESIM_NETLIST) ] || { echo "$(GATESIM_NETLIST) is missing: the runs need the routed netlist"; exit 1; }
	@sha256sum $(GATESIM_NETLIST) scripts/scan_chains.py scripts/liberty_models.py | sed 's| .*/| |' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(GATESIM_DIR)/chains.args: $(GATESIM_DIR)/netlist.inputs
	python3 scripts/scan_chains.py --liberty $(CELL_LIB) --json $(GATESIM_DIR)/chains.json --plusargs $@.partial \
	  $(GATESIM_NETLIST) > $(GATESIM_DIR)/chains.log || { grep -m 20 FAULT $(GATESIM_DIR)/chains.log; exit 1; }
	@mv $@.partial $@

# ONE RUN
# $(1) run name, $(2) corner, $(3) scope of the block, $(4) sources, tops and plusargs, $(5) the bench's pass line,
# $(6) SDF, $(7) netlist, $(8) a dash where a failed verdict must not stop make, $(9) set in the functional runs,
# whose bench holds scan_en low.
# Port wires take the delays from the last cell to each output pin. Negative limits act, as the kit's models
# expect. Violations are written to a report and not turned into X, and the judge below fails the run on them.
define gatesim_run
	@mkdir -p $(GATESIM_DIR)
	@rm -f $(GATESIM_DIR)/$(1).log $(GATESIM_DIR)/$(1).tchk $(GATESIM_DIR)/$(1).txt
	start=$$(date +%s); \
	$(GATESIM_SIM) --timescale 1ns/1ps --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
	  $(GATESIM_MODELS) $(7) $(4) -sdf $(call gatesim_delays,$(2)):$(3)=$(6) -sdf_port_wires +neg_tchk \
	  -tchk_report $(GATESIM_DIR)/$(1).tchk > $(GATESIM_DIR)/$(1).log 2>&1; \
	echo "exit $$? wall $$(( $$(date +%s) - start ))" > $(GATESIM_DIR)/$(1).end
	$(8)$(call gatesim_judge,$(1),$(2),$(5),$(if $(9),$(6)),$(3))
endef

# JUDGE
# A run passes only on a whole log: every SDF cell, path, port wire and check applied, the bench's pass line, no
# error, no timing-check violation in the summary or in the report, and a zero exit. The verdict and the figures
# go to $(1).txt.
# The one exception is a setup or hold violation at the first stage of a two-flop synchronizer (stage1), where an
# asynchronous input lands in the window by design, as the crossings in the sign-off configuration state. Those
# are counted in the verdict. The flop keeps a value, because violations do not make X, which stands for the
# settling that the second stage allows for.
# In a functional run ($(4) names its SDF) a setup or hold violation at a scan data input (SCD) is passed over as
# well, because scan_en is low and the flop takes D. The kit's models check SCD whatever SCE is, and where a chain
# crosses into another clock domain through a lockup latch, SCD changes at any time against the flop's clock. The
# report does not name the pin, so a violation counts as at SCD when its limit is within 1 ps of an SCD limit of
# that flop in the SDF and of no other limit of it. $(5) is the scope of the block.
define gatesim_judge
	@log=$(GATESIM_DIR)/$(1).log; report=$(GATESIM_DIR)/$(1).tchk; verdict=$(GATESIM_DIR)/$(1).txt; problems=""; \
	fault() { problems="$$problems$$1\n"; }; \
	[ -s $$log ] || fault "the simulator log is missing or empty"; \
	sdf=$$(grep -m 1 '^\[sdf\]' $$log 2>/dev/null); \
	[ -n "$$sdf" ] || fault "the log has no SDF annotation line"; \
	echo "$$sdf" | grep -q '(0 not found, 0 CELLTYPE mismatch)' || fault "SDF cells are not all matched"; \
	echo "$$sdf" | grep -q 'parse errors 0' || fault "the SDF has parse errors"; \
	for kind in IOPATH TIMINGCHECK; do \
	  set -- $$(echo "$$sdf" | sed -n "s|.* $$kind \([0-9]*\) (\([0-9]*\) applied.*|\1 \2|p"); \
	  [ -n "$$1" ] && [ "$$1" -gt 0 ] && [ "$$1" = "$$2" ] || fault "SDF $$kind entries: $${1:-none} read, $${2:-none} applied"; \
	done; \
	set -- $$(echo "$$sdf" | sed -n 's|.* INTERCONNECT/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved.*|\1 \2 \3|p'); \
	[ -n "$$1" ] && [ "$$1" = "$$2" ] && [ "$$3" = 0 ] || fault "SDF wires: $${1:-none} read, $${2:-none} applied"; \
	checks=$$(echo "$$sdf" | sed -n 's|.* TIMINGCHECK [0-9]* (\([0-9]*\) applied.*|\1|p'); \
	cover=$$(echo "$$sdf" | sed -n 's|.*coverage: \([0-9]*\) of \([0-9]*\) annotatable.*|\1 of \2|p'); \
	tail -n 20 $$log 2>/dev/null | grep -qx "$(3)" || fault "the bench did not end with $(3)"; \
	errors=$$(grep -c '^ERROR' $$log 2>/dev/null); \
	[ "$$errors" = 0 ] || fault "$${errors:-unknown} errors, the first: $$(grep -m 1 'FAIL' $$log 2>/dev/null || grep -m 1 '^ERROR' $$log 2>/dev/null)"; \
	summary=$$(grep -m 1 '^\[tchk\]' $$log 2>/dev/null); \
	count=$$(echo "$$summary" | sed -n 's|.*: \([0-9]*\) violation(s).*|\1|p'); \
	[ -n "$$count" ] || { count=unknown; fault "the log has no timing-check summary"; }; \
	rows=missing; crossings=0; scan_data=0; other=""; \
	if [ -f $$report ]; then \
	  classified=$$(awk -F'\t' -v scope='$(5).' '$(gatesim_classify)' $$report $(or $(4),/dev/null)); \
	  rows=$$(echo "$$classified" | grep -c . || true); \
	  crossings=$$(echo "$$classified" | grep -c '^crossing' || true); \
	  scan_data=$$(echo "$$classified" | grep -c '^scan' || true); \
	  other=$$(echo "$$classified" | grep -m 1 '^other' | cut -f 2-); \
	fi; \
	[ "$$count" = "$$rows" ] && [ "$$rows" = "$$(( crossings + scan_data ))" ] || fault "timing-check violations: $$count in the summary, $$rows in the report, $$crossings of them at synchronizer first stages, the first other: $$other"; \
	set -- $$(cat $(GATESIM_DIR)/$(1).end 2>/dev/null); \
	[ "$$2" = 0 ] || fault "the simulator exited with $${2:-no status}"; \
	simulated=$$(grep -h -m 1 -o 'simulated [0-9.]* ns' $$log 2>/dev/null | cut -d' ' -f2); \
	result=$$([ -z "$$problems" ] && echo PASS || echo FAIL); \
	echo "$(1) revision $(REVISION) corner $(2) delays $(call gatesim_delays,$(2)): $$result, simulated $${simulated:-unknown} ns, wall $${4:-unknown} s, timing checks annotated $${checks:-none}, instances fully annotated $${cover:-unknown}, violations $$count ($$crossings at synchronizer first stages$(if $(4),$(comma) $$scan_data at scan data inputs))" \
	  | tee $$verdict; \
	[ -z "$$problems" ] || { printf "$$problems" | sed 's|^|  |' | tee -a $$verdict; exit 1; }
endef

# Each row of a timing-check report, tagged crossing, scan or other. The SDF, read second, is searched only for
# the flops in the report, and its limits are taken in ps.
gatesim_classify = \
  FILENAME == ARGV[1] { if (FNR > 1 && NF > 0) { rows++; line[rows] = $$0; name[rows] = $$2; limit[rows] = ($$7 < 0) ? -$$7 : $$7; \
    timing[rows] = ($$4 ~ /^\$$(setup|hold|setuphold)$$/); if (index($$2, scope) == 1) wanted[substr($$2, length(scope) + 1)] = 1 } next } ; \
  /\(TIMESCALE/ { unit = ($$0 ~ /\(TIMESCALE 1 ?ns\)/) ? 1000 : ($$0 ~ /\(TIMESCALE 1 ?ps\)/) ? 1 : 0 } ; \
  /\(INSTANCE / { flop = $$0; sub(/.*\(INSTANCE /, "", flop); sub(/\) *$$/, "", flop); gsub(/\\/, "", flop); \
    keep = (flop in wanted) && unit > 0; next } ; \
  keep && /\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) [A-Za-z0-9_]+\)/ { \
    pin = $$0; sub(/^[^(]*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) /, "", pin); sub(/\).*/, "", pin); text = $$0; \
    while (match(text, /-?[0-9]+\.[0-9]+/)) { value = substr(text, RSTART, RLENGTH) * unit; \
      limits[flop, int((value < 0 ? -value : value) + 0.5), (pin == "SCD") ? "scan" : "other"] = 1; \
      text = substr(text, RSTART + RLENGTH) } } ; \
  END { for (row = 1; row <= rows; row++) { kind = "other"; \
    if (timing[row] && name[row] ~ /\.stage1(\$$|$$)/) kind = "crossing"; \
    else if (timing[row] && index(name[row], scope) == 1) { flop = substr(name[row], length(scope) + 1); scan = 0; clash = 0; \
      for (delta = -1; delta <= 1; delta++) { scan += ((flop, limit[row] + delta, "scan") in limits); \
        clash += ((flop, limit[row] + delta, "other") in limits) } \
      if (scan && !clash) kind = "scan" } \
    print kind "\t" line[row] } }

# SCAN SHIFT
# The scan bench of the zero-delay run, with the chain lengths traced from this netlist, and a monitor of the
# block's outputs beside it.
GATESIM_SCAN_SOURCES = tests/scan/gnss_scan_tb.sv tests/gatesim/gnss_scan_outputs.sv --top gnss_scan_tb --top gnss_scan_outputs \
  -f $(GATESIM_DIR)/chains.args

gatesim-scan-%: $(GATESIM_DIR)/%.sdf $(GATESIM_DIR)/chains.args
	$(call gatesim_run,scan_$*,$*,gnss_scan_tb.dut,$(GATESIM_SCAN_SOURCES),SCAN PASS,$(GATESIM_DIR)/$*.sdf,$(GATESIM_NETLIST))

gatesim-scan: $(foreach corner,$(GATESIM_CORNERS),gatesim-scan-$(corner))

# FUNCTIONAL RUN
# Register access, the revision field and one Doppler bin of the product case against the model's results, then
# a short solve with table window accesses during it, which must be refused at once with no effect.
GATESIM_FUNC_SOURCES = tests/gatesim/gnss_gatesim_tb.sv --top gnss_gatesim_tb +metal_revision=$(METAL_REVISION)

gatesim-func-%: $(GATESIM_DIR)/%.sdf
	$(call gatesim_run,func_$*,$*,gnss_gatesim_tb.dut,$(GATESIM_FUNC_SOURCES),GATESIM PASS,$(GATESIM_DIR)/$*.sdf,$(GATESIM_NETLIST),,functional)

gatesim-func: $(foreach corner,$(GATESIM_CORNERS),gatesim-func-$(corner))

gatesim: gatesim-sdf gatesim-scan gatesim-func
	@cat $(foreach run,scan func,$(foreach corner,$(GATESIM_CORNERS),$(GATESIM_DIR)/$(run)_$(corner).txt))

# PLANTED FAULTS
# Each copy must fail its run with the message that tests/gatesim/faults.txt gives for it: the setup limit of one
# scan input scaled past the shift period (a timing-check violation), the clock to output delay of one flop
# scaled past it (a shifted pattern), and two swapped data bits of a capture SRAM (a wrong Doppler bin). The
# SDF faults run the scan shift and the netlist fault the functional run, all at the slow corner.
GATESIM_FAULT_DIR = $(GATESIM_DIR)/fault
GATESIM_FAULT_SDF := $(GATESIM_DIR)/slow_1p08V_125C.sdf

gatesim-fault: $(GATESIM_FAULT_SDF) $(GATESIM_DIR)/chains.args
	@rm -rf $(GATESIM_FAULT_DIR) && mkdir -p $(GATESIM_FAULT_DIR)
	python3 tests/gatesim/plant_fault.py setup $(GATESIM_FAULT_SDF) $(GATESIM_FAULT_DIR)/setup.sdf --chains $(GATESIM_DIR)/chains.json
	python3 tests/gatesim/plant_fault.py delay $(GATESIM_FAULT_SDF) $(GATESIM_FAULT_DIR)/delay.sdf --chains $(GATESIM_DIR)/chains.json
	python3 tests/gatesim/plant_fault.py netlist $(GATESIM_NETLIST) $(GATESIM_FAULT_DIR)/netlist.v
	$(call gatesim_run,fault_setup,slow_1p08V_125C,gnss_scan_tb.dut,$(GATESIM_SCAN_SOURCES),SCAN PASS,$(GATESIM_FAULT_DIR)/setup.sdf,$(GATESIM_NETLIST),-)
	$(call gatesim_run,fault_delay,slow_1p08V_125C,gnss_scan_tb.dut,$(GATESIM_SCAN_SOURCES),SCAN PASS,$(GATESIM_FAULT_DIR)/delay.sdf,$(GATESIM_NETLIST),-)
	$(call gatesim_run,fault_netlist,slow_1p08V_125C,gnss_gatesim_tb.dut,$(GATESIM_FUNC_SOURCES),GATESIM PASS,$(GATESIM_FAULT_SDF),$(GATESIM_FAULT_DIR)/netlist.v,-,functional)
	@while read -r fault pattern; do \
	  verdict=$(GATESIM_DIR)/fault_$$fault.txt; \
	  [ -s $$verdict ] || { echo "planted $$fault fault: the run left no verdict"; exit 1; }; \
	  ! grep -q ": PASS," $$verdict || { echo "planted $$fault fault: the run passed"; exit 1; }; \
	  found=$$(cat $$verdict $(GATESIM_DIR)/fault_$$fault.log | grep -m 1 -oE "$$pattern"); \
	  [ -n "$$found" ] || { echo "planted $$fault fault: the run failed without: $$pattern"; exit 1; }; \
	  echo "planted $$fault fault fails as expected: $$found"; \
	done < tests/gatesim/faults.txt
